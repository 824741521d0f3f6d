run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,cells,date
slice_synth_d32,vdi_slice,synth,not run,not run,not run,not run,not run,5749,46577,2026-12-25
slice_synth_d16,vdi_slice,synth,not run,not run,not run,not run,not run,3212,24858,2026-12-25
slice_synth_d16_lvt,vdi_slice,synth,not run,not run,not run,not run,not run,3209,24862,2026-12-25
slice_place_r1,vdi_slice,place,-122.5,-13598.6,-7.0,not run,not run,3415.7,25446,2026-12-25
slice_synth_d16_abc,vdi_slice,synth,not run,not run,not run,not run,not run,3449,27238,2026-12-25
slice_place_r2,vdi_slice,place,36.9,0.0,-5.6,not run,not run,3624.8,27315,2026-12-25
slice_place_r3,vdi_slice,place,29.6,0.0,-5.3,not run,not run,3631.6,27365,2026-12-25
frontend_synth_r1,vdi_frontend,synth,not run,not run,not run,not run,not run,1858,14492,2026-12-25
frontend_place_r1,vdi_frontend,place,-89.5,-5560.8,-8.3,not run,not run,2197.5,17021,2026-12-25
frontend_synth_r2,vdi_frontend,synth,not run,not run,not run,not run,not run,not recorded,13756,2026-12-25
frontend_place_r2,vdi_frontend,place,-13.8,-30.4,-7.5,not run,not run,2061.5,14705,2026-12-25
frontend_synth_r3,vdi_frontend,synth,not run,not run,not run,not run,not run,1828,13120,2026-12-25
frontend_place_r3,vdi_frontend,place,-72.7,-1499.5,-8.1,not run,not run,2072.2,14885,2026-12-25
slice_place_r4,vdi_slice,place,24.9,0.0,-5.4,not run,not run,3631.9,27380,2026-12-25
frontend_place_r4,vdi_frontend,place,29.5,0.0,-7.7,not run,not run,2088.7,15011,2026-12-25
frontend_place_r5,vdi_frontend,place,29.1,0.0,-7.7,not run,not run,2084.0,14949,2026-12-25
slice_place_r5,vdi_slice,place,26.0,0.0,-11.5,not run,not run,3575.9,26374,2026-12-25
frontend_place_r8,vdi_frontend,place,38.2,0.0,-9.0,not run,not run,2097.0,15204,2026-12-25
slice_place_r6,vdi_slice,place,28.1,0.0,-12.6,not run,not run,3575.9,26374,2026-12-25
frontend_cts_r8,vdi_frontend,cts,4.8,0.0,9.4,not run,not run,2415.8,17293,2026-12-25
frontend_grt_r8,vdi_frontend,global route,0.3,0.0,10.1,0,not run,not recorded,not recorded,2026-12-25
slice_cts_r6,vdi_slice,cts,2.4,0.0,9.9,not run,not run,3933.9,28656,2026-12-25
slice_grt_r6,vdi_slice,global route,0.6,0.0,10.0,0,not run,not recorded,not recorded,2026-12-25
slice_place_r7,vdi_slice,place,21.4,0.0,-14.2,not run,not run,3725.5,27884,2026-12-25
slice_cts_r7,vdi_slice,cts,4.6,0.0,10.1,not run,not run,4161.7,31503,2026-12-25
slice_grt_r7,vdi_slice,global route,0.9,0.0,12.0,0,not run,not recorded,not recorded,2026-12-25
frontend_grt_r9,vdi_frontend,global route (stopped),not recorded,not recorded,not recorded,about 150,not run,not recorded,not recorded,2026-12-25
frontend_grt_r10,vdi_frontend,global route (stopped),not recorded,not recorded,not recorded,30 to 100,not run,not recorded,not recorded,2026-12-25
frontend_place_r11,vdi_frontend,place,27.7,0.0,-8.5,not run,not run,2099.5,15199,2026-12-25
frontend_cts_r11,vdi_frontend,cts,7.5,0.0,8.2,not run,not run,2427.9,17431,2026-12-25
frontend_grt_r11,vdi_frontend,global route,2.0,0.0,12.0,0,not run,not recorded,not recorded,2026-12-25
slice_route_r7,vdi_slice,GDS and sign-off,-17.6,-133.7,3.0,0,0,4153.8,30821,2026-12-25
frontend_route_r11,vdi_frontend,detailed route (stopped),not recorded,not recorded,not recorded,0,2 router markers,not recorded,not recorded,2026-12-25
slice_cts_r8,vdi_slice,cts,20.8,0.0,16.6,not run,not run,4184.3,31791,2026-12-25
slice_grt_r8,vdi_slice,global route,20.4,0.0,18.0,0,not run,not recorded,not recorded,2026-12-25
frontend_place_r12,vdi_frontend,place,46.1,0.0,-8.6,not run,not run,2097.6,15179,2026-12-25
frontend_cts_r12,vdi_frontend,cts,18.0,0.0,17.4,not run,not run,2539.1,18971,2026-12-25
frontend_grt_r12,vdi_frontend,global route,20.5,0.0,18.0,0,not run,not recorded,not recorded,2026-12-25
top_place_r1,vdi_top,detailed placement (interim views),-259.6,-29804.2,8.9,not routed,not routed,1890.1,19173,2026-12-25
top_place_r2,vdi_top,detailed placement (interim views),-58.7,-7312.0,13.8,not routed,not routed,2011.3,19481,2026-12-25
top_place_r3,vdi_top,detailed placement (interim views),2.3,0.0,13.8,not routed,not routed,not recorded,not recorded,2026-12-25
top_place_r4,vdi_top,detailed placement (interim views),not reported,not reported,not reported,not routed,not routed,not reported,not reported,2026-12-25
top_place_r5,vdi_top,detailed placement (placed front-end view; interim slice),3.7,0.0,14.1,18052 (global route),not routed,2004.2,19414,2026-12-25
top_place_r6,vdi_top,detailed placement (partition views from make abstract),-14.0,-15.0,17.2,14826 (global route),not routed,2102.6,20229,2026-12-25
top_place_r7,vdi_top,detailed placement (partition views of 11:10 and 11:35),18.7,0.0,17.6,not routed,not routed,2097.6,20128,2026-12-25
top_place_r8,vdi_top,detailed placement (repeat of r7 with the finishing hook set),18.7,0.0,17.6,not routed,not routed,2097.6,20128,2026-12-25
slice_route_r8,vdi_slice,detailed route (stopped at 14:01 UTC),not recorded,not recorded,not recorded,0,not recorded,not recorded,not recorded,2026-12-25
frontend_route_r12,vdi_frontend,detailed route (stopped at 14:01 UTC),not recorded,not recorded,not recorded,0,4595 router markers in pass 1,not recorded,not recorded,2026-12-25
slice_route_r9,vdi_slice,detailed route (stopped after pass 27 with 4 M5 markers between ports one track apart),not recorded,not recorded,not recorded,0,4 router markers,not recorded,not recorded,2026-12-25
frontend_cts_r13,vdi_frontend,cts,22.7,0.0,18.0,not run,not run,not recorded,17864,2026-12-25
frontend_grt_r13,vdi_frontend,global route,22.7,0.0,18.0,0,not run,not recorded,18110,2026-12-25
frontend_route_r13,vdi_frontend,GDS and sign-off,-3.8,-3.8,13.1,0,0,2570.0,18109,2026-12-25
slice_cts_r10,vdi_slice,cts,30.1,0.0,18.0,not run,not run,not recorded,not recorded,2026-12-25
slice_grt_r10,vdi_slice,global route,30.4,0.0,18.0,0,not run,not recorded,not recorded,2026-12-25
slice_route_r10,vdi_slice,GDS and sign-off (closing repair found nothing to repair),13.3,0.0,11.1,0,0,4288.2,31889,2026-12-25
frontend_cts_r14,vdi_frontend,cts,30.5,0.0,18.0,not run,not run,not recorded,not recorded,2026-12-25
frontend_grt_r14,vdi_frontend,global route,30.0,0.0,18.0,0,not run,not recorded,18110,2026-12-25
top_grt_r9,vdi_top,global route trial (slice view from placement),not timed,not timed,not timed,25442,not routed,not recorded,not recorded,2026-12-25
top_grt_r10,vdi_top,global route trial (lanes cleared of rows),not timed,not timed,not timed,0,not routed,not recorded,not recorded,2026-12-25
frontend_route_r14,vdi_frontend,GDS and sign-off (closing repair: 3 buffers and 4 resized cells),-8.1,-9.8,15.6,0,0,2570.9,18113,2026-12-25
top_cts_r11,vdi_top,cts (route stopped on GRT-0232 after the repair at global routing),-65.8,-1165.2,-87.4,not run,not run,not recorded,not recorded,2026-12-25
top_route_r12,vdi_top,global route (stopped on GRT-0232 after the repair),not recorded,not recorded,not recorded,0 before the repair,not run,not recorded,not recorded,2026-12-25
top_route_r13,vdi_top,GDS and sign-off (routed database; closing repair stopped on GRT-0703),-1238.0,-577000,-190.2,0,0,55138.8 with partitions,86784 with fill,2026-12-25
top_eco_r13,vdi_top,closing repair and sign-off (no incremental route; GDS merged by hand),-1002.6,-267400,-107.1,0,0 router markers (5 open nets at sign-off),not recorded,not recorded,2026-12-25
chip_flat_r13,chip,flat timing (func SS; func FF -364.2 setup),-1002.6,-479062.7,-107.1,not run,not run,not recorded,not recorded,2026-12-25
frontend_cts_r15,vdi_frontend,cts (own grid; SRAM clocks two stages higher),30.7,0.0,18.0,not run,not run,not recorded,not recorded,2026-12-26
frontend_grt_r15,vdi_frontend,global route (routed-wire layer figures),30.7,0.0,18.0,0,not run,not recorded,not recorded,2026-12-26
frontend_route_r15,vdi_frontend,GDS and sign-off (closing repair found nothing to repair; SIGNOFF PASS with --record),20.1,0.0,12.4,0,0,2555.0,13512 synthesized,2026-12-26
slice_cts_r11,vdi_slice,cts (room rule of six; spares by share and reach),30.3,0.0,17.2,not run,not run,not recorded,not recorded,2026-12-26
slice_grt_r11,vdi_slice,global route,30.7,0.0,18.0,0,not run,not recorded,not recorded,2026-12-26
slice_route_r11,vdi_slice,GDS and sign-off (closing repair: 22 slew pins; SIGNOFF PASS with --record),22.7,0.0,14.4,0,0,4122.1,26783 synthesized,2026-12-26
top_clock_t10,vdi_top,global route trial of the zone tree (r13 placement; no repair at global routing),not repaired,not repaired,12.2,0,not routed,not recorded,not recorded,2026-12-26
top_nets_r2,vdi_top,global route trial (r13 floorplan; sides fenced; nets chained; trees before the tree),-206.0,not recorded,-4.4,0,not routed,not recorded,not recorded,2026-12-26
top_nets_r3,vdi_top,global route trial (floorplan of r14),-192.1,not recorded,17.1,0,not routed,not recorded,not recorded,2026-12-26
top_place_r14,vdi_top,detailed placement (views of slice_route_r11 and frontend_route_r15),-24.2,-3000.3,not recorded,not routed,not routed,not recorded,not recorded,2026-12-26
top_cts_r14,vdi_top,cts (zone tree),-69.0,-4094.9,18.0,not run,not run,not recorded,not recorded,2026-12-26
top_grt_r14,vdi_top,global route with its repair (no GRT-0232),-196.7,-24283.5,18.0,0,not run,not recorded,not recorded,2026-12-26
revb_slice_t1,vdi_slice,Rev B ECO trial on a copy of slice_route_r10 (22 spare cells; routed; signoff --only equiv frozen slack),-207.7,-138700,11.1,0,0,not recorded,not recorded,2026-12-26
top_route_r14,vdi_top,detailed route (placement hooks changed during the run; 21 router markers at the front end's pins; closing repair trial stopped),-140.3,not recorded,-4.5,0,21 router markers,not recorded,not recorded,2026-12-26
top_grt_r15,vdi_top,global route trial (scan ports east; straps 1 um short of the partitions),-126.8,-4721.2,12.4,0,not routed,not recorded,not recorded,2026-12-26
top_route_r16,vdi_top,detailed route (as r15; committed scripts; 0 router markers),-119.0,not recorded,9.8,0,0,not recorded,not recorded,2026-12-26
top_eco_r16,vdi_top,closing repair through make (177 cells; 1667 nets routed again; 0 router markers),-111.3 (placement estimate for new nets),not recorded,-34.0 (same estimate),0,0,2723.5 own cells,not recorded,2026-12-26
top_route_r16,vdi_top,whole sign-off run after the closing repair (FAIL: setup; control mutants; pending rows that no longer fail),-119.7,-25190,3.3,0,0,2518.6 own cells,17841 placed,2026-12-26
chip_flat_r16,chip,flat timing (func SS; FF setup +87.2 and hold +14.2),-212.4,-32245.4,16.6,not run,not run,not recorded,118788 all levels,2026-12-26
top_grt_r17,vdi_top,global route (ring result buffer; views of slice_route_r11 and frontend_route_r15),28.0,not recorded,18.0,0,not run,not recorded,not recorded,2026-12-26
top_route_r17,vdi_top,whole sign-off run after the closing repair (FAIL: clock slew 66.6 ps at TT on a 40-flop leaf; levels before the partitions' runs on the new RTL; control mutants),18.4,0.0,7.7,0,0,2453.1 own cells,12173 synthesized,2026-12-26
top_grt_r18,vdi_top,global route (leaves capped at 24 flops when stray flops join them),30.1,not recorded,18.0,0,not run,not recorded,not recorded,2026-12-26
top_route_r18,vdi_top,whole sign-off run after the closing repair (SIGNOFF OPEN: control mutants 13 of 20 and so no record; 28 checks pass),16.3,0.0,7.5,0,0,2457.4 own cells,17663 placed,2026-12-26
chip_flat_r18,chip,flat timing (func SS; FF setup +195.4 and hold +7.5; shift passes),-128.2,-823.1,25.8,not run,not run,not recorded,118151 all levels,2026-12-26
top_grt_r19,vdi_top,global route (repeaters on nets over 80 um: repair at global routing stopped with DPL-0036; dropped),not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,2026-12-26
revb_slice_t2,vdi_slice,Rev B ECO trial on a copy of slice_route_r11 (registered decision; signoff --only equiv frozen slack electrical structure routing),-23.6,not recorded,14.4,0,0,not recorded,not recorded,2026-12-26
revb_slice_t3,vdi_slice,Rev B ECO trial (inverted grant from the spare NAND2 nearest the increment path),-1.6,-1.6,14.4,0,0,not recorded,not recorded,2026-12-26
revb_slice_t4,vdi_slice,Rev B ECO trial (grant loads on a spare NOR2 beside the drain flops; XOR empty below M1),-0.7,-0.7,14.4,0,0,not recorded,not recorded,2026-12-26
revb_slice_b1,vdi_slice,Rev B ECO build in the flow folders (pin swaps with VT swaps: whole run FAIL on frozen base layers),not recorded,not recorded,14.4,0,0,not recorded,not recorded,2026-12-26
revb_slice_b2,vdi_slice,Rev B ECO build (pin swaps only; whole run with --record: FAIL on mutants 25 of 30),1.2,0.0,14.4,0,0,4122.1,26803 synthesized,2026-12-26
revb_top_b1,vdi_top,Rev B ECO on top_route_r18 (read-data gates beside u_regs: setup -129.9 ps),-129.9,-129.9,7.5,0,0,not recorded,not recorded,2026-12-26
revb_top_b2,vdi_top,Rev B ECO (read-data gates beside read_data[2]: one pin over the slew limit),16.3,0.0,7.5,0,0,not recorded,not recorded,2026-12-26
revb_top_b4,vdi_top,Rev B ECO (two spare buffers on the long wires; whole run with --record: SIGNOFF OPEN on levels; XOR empty),16.3,0.0,7.5,0,0,2457.4 own cells,12261 synthesized,2026-12-26
top_place_r20,vdi_top,placement (band repeaters: 1553 on 776 nets at the partitions over 80 um of route; 49 spare sets),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-26
top_grt_r20,vdi_top,global route (repair at global routing stopped with DPL-0036 on one repair buffer at u_slice0's north edge),not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,2026-12-26
top_grt_r21,vdi_top,global route (r20's placement; cells on a partition moved to the nearest channel before each legalization of the repair),30.2,0.0,18.0,0,not run,not recorded,not recorded,2026-12-26
top_route_r21,vdi_top,whole sign-off run after the closing repair (band repeaters over 80 um; SIGNOFF FAIL on clock slew 61.0 ps at TT on one leaf; mutants open),see record,see record,see record,0,0,not recorded,not recorded,2026-12-26
chip_flat_r21,chip,flat timing with the kit's slew limits (func SS setup +14.5 ps and hold +25.2 ps; 25 pins over the slew limit at SS and 19 at FF),14.5,0.0,25.2,not run,not run,not recorded,not recorded,2026-12-26
top_grt_r22,vdi_top,global route (band repeaters over 60 um: 1631 on 854 nets; 2 gcells of overflow where the band enters the north lane; stopped with GRT-0116),not recorded,not recorded,not recorded,2,not run,not recorded,not recorded,2026-12-26
top_route_r23,vdi_top,r22's placement with a 21% routing reserve and leaf reach of 25 um (routed setup -8.5 ps; whole run stopped after gate simulation: slew 30 pins and setup -20.4 ps and clock slew 78.9 ps; dropped),-20.4,-58.3,not recorded,0,0,not recorded,not recorded,2026-12-26
chip_flat_r23,chip,flat timing on r23 (func SS only; dropped with r23),-32.8,-109.7,29.9,not run,not run,not recorded,not recorded,2026-12-26
top_grt_r24,vdi_top,global route (limit 80 um as r21 plus one repeater 8 um from the driver on 69 nets of 60 to 80 um; leaf reach 25 um; one gcell one track over in the channel east of the front end; stopped with GRT-0116),not recorded,not recorded,not recorded,2,not run,not recorded,not recorded,2026-12-26
top_grt_r25,vdi_top,global route (r24 with a 15% reserve in the channel east of the front end; overflow loop not ending after 73 extra iterations; stopped),not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,2026-12-26
top_route_r26,vdi_top,r21's placement with leaf reach 25 um and repair buffers moved to the middle of their pins (whole run stopped after routing: slew 5 pins and setup -7.7 ps and clock slew 63.4 ps; dropped),-7.7,-7.7,not recorded,0,0,2881.2 cells,not recorded,2026-12-26
chip_flat_r26,chip,flat timing on r26 (func SS setup -22.8 ps on 1 endpoint; 29 pins over the slew limit at SS and 25 at FF),-22.8,-22.8,28.8,not run,not run,not recorded,not recorded,2026-12-26
chip_flat_r18_limits,chip,flat timing on r18 with the kit's slew and capacitance limits (498 pins over 320 ps at SS and 185 at FF; setup and hold as chip_flat_r18),-128.2,-823.1,25.8,not run,not run,not recorded,118151 all levels,2026-12-26
top_route_r18_again,vdi_top,whole run on the restored r18 after the trials (SIGNOFF OPEN: 28 pass; control mutants open; figures equal the recorded ones),16.3,0.0,7.5,0,0,2457.4 own cells,17663 placed,2026-12-26
revb_top_b4_again,vdi_top,Rev B ECO built again on the restored r18 (whole run with --record: SIGNOFF OPEN on levels; XOR empty with 86642456 shapes; figures equal the recorded ones),16.3,0.0,7.5,0,0,2457.4 own cells,12261 synthesized,2026-12-26
slice_route_r12,vdi_slice,whole sign-off run after the closing repair (20 fF on every output; queue assertion corrected; SIGNOFF PASS),13.7,0.0,15.0,0,0,4310.0,28248 synthesized,2026-12-26
frontend_route_r16,vdi_frontend,whole sign-off run after the closing repair (20 fF on every output; SIGNOFF PASS),26.5,0.0,15.0,0,0,2583.1,13512 synthesized,2026-12-26
top_route_r27t,vdi_top,trial of r26's flow and a leaf split on the views of r15 and r11 (sign-off --only clocks timing after the closing repair: 32 slew pins on detoured nets and clock slew 62.3 ps; dropped),-11.7,-11.7,13.7,0,not run,not recorded,not recorded,2026-12-26
top_grt_r27,vdi_top,global route with the kit's slew limit on the views' pins and repair on the final global route (slew violations 40 then 3 then 2 after timing repair),27.2,0.0,16.9,0,not run,not recorded,not recorded,2026-12-26
top_route_r27a,vdi_top,whole sign-off run after one closing repair (SIGNOFF OPEN: electrical 2 pins over the slew limit on one net routed again by the repair; control mutants),see record,see record,see record,0,0,not recorded,not recorded,2026-12-26
chip_flat_r27a,chip,flat timing after one closing repair (func SS setup -3.2 ps on 1 endpoint; 2 slew pins at SS; FF passes),-3.2,-3.2,27.9,not run,not run,not recorded,not recorded,2026-12-26
top_route_r27,vdi_top,whole sign-off run after the second closing repair (SIGNOFF OPEN: 28 pass; control mutants 13 of 20),28.3,0.0,12.9,0,0,2718.9,19236 placed,2026-12-26
chip_flat_r27,chip,flat timing on r27 (func SS setup -2.4 ps on 1 endpoint; 0 slew and 0 capacitance pins at SS and FF; FF setup +224.8 and hold +12.9; shift passes),-2.4,-2.4,27.9,not run,not run,not recorded,123215 all levels,2026-12-26
revb_slice_b3,vdi_slice,Rev B ECO on slice_route_r12 (whole run with --record: SIGNOFF OPEN on mutants 25 of 30; XOR empty with 4526957 shapes),13.9,0.0,15.3,0,0,4310.0,27863 synthesized,2026-12-26
revb_top_b5,vdi_top,Rev B ECO on top_route_r27 (whole run with --record: SIGNOFF OPEN on levels; 29 pass; XOR empty with 87485011 shapes),28.3,0.0,12.9,0,0,2718.9,12261 synthesized,2026-12-26
top_route_r28,vdi_top,whole sign-off run after the second closing repair timed with 45 ps more setup uncertainty on paths into the partitions (SIGNOFF OPEN: 28 pass; control mutants 13 of 20),28.2,0.0,12.9,0,0,2719.0,19236 placed,2026-12-26
chip_flat_r28,chip,flat timing on r28 (FLAT-TIMING PASS: func SS setup +14.0 and hold +27.9; FF setup +224.9 and hold +12.9; shift passes; 0 slew and 0 capacitance pins),14.0,0.0,12.9,not run,not run,not recorded,123215 all levels,2026-12-26
revb_top_b6,vdi_top,Rev B ECO on top_route_r28 (whole run with --record: SIGNOFF OPEN on levels; 29 pass; XOR empty with 87484853 shapes),28.2,0.0,13.0,0,0,2719.0,12261 synthesized,2026-12-26
top_grt_r29a,vdi_top,global route with the die margins beside the slices closed (stopped: GRT-0116; overflow 189 in seven gcells at the keep-out lanes' west end; layer adjustment 25%),not run,not run,not run,189,not run,not recorded,not recorded,2026-12-27
top_route_r29,vdi_top,whole sign-off run on the second closing repair with the margins closed and the top's own spare stage (SIGNOFF FAIL: clocks; 27 pass; clock slew 66.2 ps at TT on spare flops 73 um from their leaf's driver; control mutants 13 of 20; spares: 48 sets 2.93% reach 24.2 um; clock-tree FF spread 53.7 ps),22.7,0.0,1.0,0,0,2657.8,not recorded,2026-12-27
top_route_r30,vdi_top,whole sign-off run with the sets beside u_regs reserved and dummy loads no longer branch marks (SIGNOFF FAIL: clocks; clock slew 63.5 ps at TT on a west-strip leaf 69 um long that a clock gate had kept from a split; spares: 50 sets 3.04% reach 23.8 um; Rev B reach 28.2 um; clock-tree SS spread 61.7 ps after the FF-only trim),not recorded,not recorded,not recorded,0,not recorded,not recorded,not recorded,2026-12-27
top_route_r31,vdi_top,whole sign-off run from the clock tree on r30's placement with dummy loads and clock gates no longer kept from the leaf split and the trim at both corners (SIGNOFF OPEN: 28 pass; control mutants 13 of 20; clock slew 38.9 ps at TT; port skew 21.1 ps; IR 1.44%; spares 50 sets 3.04% reach 23.8 um; clock-tree spread 60.2 ps SS and 54.1 ps FF; lane 3's lookup registers last at SS),28.7,0.0,12.2,0,0,2674,not recorded,2026-12-27
chip_flat_r31,chip,flat timing on r31 (FLAT-TIMING PASS: func SS setup +14.0 and hold +25.9; FF setup +225.4 and hold +14.2; shift passes; 0 slew and 0 capacitance pins),14.0,0.0,14.2,not run,not run,not recorded,not recorded,2026-12-27
revb_top_b7,vdi_top,Rev B ECO on top_route_r31 with the read-data set chosen to keep the spare reach (whole run with --record: SIGNOFF OPEN on levels; 29 pass; XOR empty with 87521403 shapes; spares reach 24.4 um and share 2.98%),28.7,0.0,12.3,0,0,2674,12261 synthesized,2026-12-27
top_route_r32t,vdi_top,trial from r31's placement with leaves split for slew only over 50 ps (branch and build folder of its own; not merged): trim estimate 62.0 ps at SS and 54.0 ps at FF; lane 3's lookup registers last at SS; closing repair read setup +25.6 ps and hold +10.7 ps on the routed block,not recorded,not recorded,not recorded,0,not recorded,not recorded,not recorded,2026-12-27
frontend_route_r17,vdi_frontend,rebuilt from an empty build folder on a new machine with r16's flow (4 threads); whole sign-off run with --record and the bench whose quiet_lane opens with the far-lane input: SIGNOFF PASS; every figure equals r16's,26.5,0.0,15.0,0,0,2583.1,13512 synthesized,2026-12-27
frontend_route_r17b,vdi_frontend,whole sign-off run (--record) on frontend_route_r17's database with the bench of d1f6b45 (Rev B's fill bursts changed; Rev A's runs as before): SIGNOFF PASS; figures equal r17's,26.5,0.0,15.0,0,0,2583.1,13512 synthesized,2026-12-27
slice_route_r13,vdi_slice,rebuilt from an empty build folder on a new machine with r12's flow (4 threads); whole sign-off run with --record and the bench whose quiet_lane opens with the far-lane input: SIGNOFF PASS; every figure equals r12's,13.7,0.0,15.0,0,0,4310.0,28248 synthesized,2026-12-27
slice_route_r13b,vdi_slice,whole sign-off run (--record) on slice_route_r13's database with the bench of d1f6b45 (Rev B's fill bursts changed; Rev A's runs as before): SIGNOFF PASS; figures equal r13's,13.7,0.0,15.0,0,0,4310.0,28248 synthesized,2026-12-27
top_place_r33a,vdi_top,first placement with the mended ingress (from synthesis): stopped in global placement (GPL-0301: fenced west strip 103.061% with 8527 cells of 1173.6 um^2),not run,not run,not run,not run,not run,not recorded,12980 synthesized,2026-12-27
top_route_r33,vdi_top,whole sign-off run (--record) of the top built again from synthesis with the mended ingress and placed without the pin-density adjustment; the first closing repair's route retried once after DRT-1231 (SIGNOFF OPEN: 28 pass; control mutants 13 of 20 in a new draw; clock slew 35.4 ps; port skew 20.4 ps; IR 1.44%; spares 49 sets 2.91% reach 24.4 um; clock-tree spread 49.7 ps SS and 49.1 ps FF),27.2,0.0,7.5,0,0,2745.3,12980 synthesized,2026-12-27
top_route_r33b,vdi_top,whole sign-off run (--record) on top_route_r33's database with the bench of d1f6b45 (Rev B's fill bursts changed; Rev A's runs as before): SIGNOFF OPEN on control mutants 13 of 20 alone; 28 pass; figures equal r33's,27.2,0.0,7.5,0,0,2745.3,12980 synthesized,2026-12-27
chip_flat_r33,chip,flat timing on r33 with r13's slice and r17's front end (FLAT-TIMING PASS: func SS setup +14.0 and hold +30.0; FF setup +193.9 and hold +7.5; shift passes; 0 slew and 0 capacitance pins),14.0,0.0,7.5,not run,not run,not recorded,not recorded,2026-12-27
revb_slice_b4,vdi_slice,Rev B ECO on slice_route_r13 (whole run with --record: SIGNOFF OPEN on mutants 25 of 30; figures equal revb_slice_b3's; XOR empty with 4526957 shapes; spares 2.08% reach 21.2 um),13.9,0.0,15.3,0,0,4310.0,27863 synthesized,2026-12-27
revb_slice_b5,vdi_slice,Rev B ECO on slice_route_r13 (revb_slice_b4's database; whole run with --record after Rev B's fill bursts were changed: SIGNOFF PASS; mutants 27 of 30 over all modules and 16 of 20 in control logic),13.9,0.0,15.3,0,0,4310.0,27863 synthesized,2026-12-27
revb_top_b8,vdi_top,Rev B ECO on top_route_r33 (read-data set 42; whole run with --record: SIGNOFF FAIL on control mutants 13 of 20 in a new draw and open on levels; 28 pass; XOR empty with 87577171 shapes; spares reach 24.9 um and share 2.85%),27.2,0.0,7.5,0,0,2745.3,12751 synthesized,2026-12-27
revb_top_b9,vdi_top,Rev B ECO on top_route_r33 (revb_top_b8's database; whole run with --record after the aging run was extended to all four slices: SIGNOFF OPEN on levels alone; 29 pass; control mutants 14 of 20 with Rev B's bench and 13 of 20 by the design bench alone),27.2,0.0,7.5,0,0,2745.3,12751 synthesized,2026-12-27
revb_top_b10,vdi_top,Rev B ECO on top_route_r33 (revb_top_b8's database; whole run with --record after Rev B's fill bursts were changed and Rev B's slice passed in revb_slice_b5: SIGNOFF PASS; 30 pass; control mutants 14 of 20 with Rev B's bench and 13 of 20 by the design bench alone),27.2,0.0,7.5,0,0,2745.3,12751 synthesized,2026-12-27
