name,figure,value
vdi_frontend,bench_events_per_cycle,3.9378
vdi_frontend,bench_lane_words_per_cycle,4
vdi_frontend,cell_area_um2,2583.05
vdi_frontend,core_area_um2,7166.36
vdi_frontend,die_area_um2,7383.78
vdi_frontend,excepted_endpoints,0
vdi_frontend,exceptions,2
vdi_frontend,hold_slack_ns,0.015004
vdi_frontend,period_ns,0.943
vdi_frontend,power_mw,35.3341
vdi_frontend,setup_slack_ns,0.026491
vdi_frontend,synth_cells,13512
vdi_frontend,timed_endpoints,12590
vdi_frontend,wire_length_um,130941
vdi_slice,bench_events_per_cycle,3.9378
vdi_slice,bench_lane_words_per_cycle,4
vdi_slice,cell_area_um2,4309.95
vdi_slice,core_area_um2,7816.51
vdi_slice,die_area_um2,7991.01
vdi_slice,excepted_endpoints,0
vdi_slice,exceptions,2
vdi_slice,hold_slack_ns,0.014963
vdi_slice,period_ns,0.943
vdi_slice,power_mw,39.3209
vdi_slice,setup_slack_ns,0.013706
vdi_slice,synth_cells,28248
vdi_slice,timed_endpoints,12638
vdi_slice,wire_length_um,187805
vdi_slice_revb,bench_events_per_cycle,3.9377
vdi_slice_revb,bench_lane_words_per_cycle,4
vdi_slice_revb,cell_area_um2,4309.95
vdi_slice_revb,core_area_um2,7816.51
vdi_slice_revb,die_area_um2,7991.01
vdi_slice_revb,excepted_endpoints,0
vdi_slice_revb,exceptions,2
vdi_slice_revb,hold_slack_ns,0.015262
vdi_slice_revb,period_ns,0.943
vdi_slice_revb,power_mw,39.3235
vdi_slice_revb,setup_slack_ns,0.013864
vdi_slice_revb,synth_cells,27863
vdi_slice_revb,timed_endpoints,12644
vdi_slice_revb,wire_length_um,188329
vdi_top,bench_events_per_cycle,3.9378
vdi_top,bench_lane_words_per_cycle,4
vdi_top,cell_area_um2,2745.33
vdi_top,core_area_um2,61022
vdi_top,die_area_um2,62096
vdi_top,excepted_endpoints,328
vdi_top,exceptions,14
vdi_top,hold_slack_ns,0.007518
vdi_top,max_delays_ns,0.943
vdi_top,period_ns,0.943
vdi_top,power_mw,196.972
vdi_top,setup_slack_ns,0.027151
vdi_top,synth_cells,12980
vdi_top,timed_endpoints,10996
vdi_top,wire_length_um,296329
vdi_top_revb,bench_events_per_cycle,3.9377
vdi_top_revb,bench_lane_words_per_cycle,4
vdi_top_revb,cell_area_um2,2745.33
vdi_top_revb,core_area_um2,61022
vdi_top_revb,die_area_um2,62096
vdi_top_revb,excepted_endpoints,328
vdi_top_revb,exceptions,14
vdi_top_revb,hold_slack_ns,0.007518
vdi_top_revb,max_delays_ns,0.943
vdi_top_revb,period_ns,0.943
vdi_top_revb,power_mw,196.983
vdi_top_revb,setup_slack_ns,0.027151
vdi_top_revb,synth_cells,12751
vdi_top_revb,timed_endpoints,10998
vdi_top_revb,wire_length_um,296707
