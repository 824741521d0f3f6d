Design review
=============

Each row below is a fault found in the plan of the integrator, worked out
as a concrete case. DR1 to DR14 come from the design review of the plan, and
R2-1 to R2-5 from a second review of the same plan. The fix is part of the
specification. The last column names the check that covers the case: a run
of the testbench (Specification, Verification), one of the two protocol
models, or one of the project's floorplan, spare-cell and IR checks. Whether
a check has run, and what it gave, is kept in the run records and not here.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The sustained workload put a third of the events on one pixel and also
       kept four banks busy in every cycle. One pixel lies in one bank, which
       was then offered 4/3 lookups a cycle against one read, and events fell
       to about 3 a cycle.
     - serious
     - One lane in each cycle, in rotation, carries the bright-field pixel,
       so each bank gets one lookup a cycle.
     - ``test=workload`` (``lane_words_per_cycle``)
   * - DR2
     - A hot increment every cycle to one slot while a drain takes the read
       port. The head entry stays, takes an input, and in the next cycle
       takes another in the cycle in which it issues. One count is lost
       after every drain.
     - serious
     - The entry that issues takes no input. The input takes a tail entry or
       the bypass, and forwarding covers the two reads of the slot.
     - Bank pipeline model, ``test=hotspot``
   * - DR3
     - A 32-bit register write to the map also wrote the other half of the
       64-bit word, because the SRAM has no write mask.
     - serious
     - Half 0 loads a staging register. Half 1 writes the whole word in one
       bank cycle.
     - ``test=map``
   * - DR4
     - With B = 100, a quiet lane's marker for 700 stalled on the window.
       Position 100 never closed and all lanes stalled at 612.
     - serious
     - The window never holds a marker. One that advances its pointer by
       less than 32768 sets it at once.
     - Fence and drain model, ``test=window``
   * - DR5
     - B could not be set. A scan from tag 0 after one that ended at 16383
       dropped all events as late, and after a core reset at tag 20000 each
       lane stalled.
     - serious
     - A start write while idle sets B to S and all marker pointers to
       S - 1. The late test compares against the lane's own pointer.
     - ``test=scans``, ``test=core_reset``
   * - DR6
     - An event retired by the front end and held in a band register by a
       full merge queue was seen by neither the tracker nor the slice. Its
       slot drained one event short, and the increment then landed on the
       next position in that slot.
     - serious
     - Events retire when a slice's input register takes them, with the
       counts by epoch carried along, and the slices report retirements.
     - Fence and drain model, ``test=fence``
   * - DR7
     - A core reset just after an acknowledge cleared the read data while the
       acknowledge was crossing, and the host read 0. With the register-port
       reset low and a request high, the core performed the write.
     - serious
     - Port inputs are captured in ``reg_clk`` flops held by the port reset.
       The core-side handshake and read data are reset by the port reset
       only, and the core reset only stops new accesses.
     - ``test=core_reset``, ``test=reg_reset``, ``test=reset_sweep``
   * - DR8
     - No east-west route existed past the second slice column, because M7
       is vertical, and the gaps around the keep-out broke the 12 um channel
       rule.
     - serious
     - A spine floorplan: a band through the middle with the keep-out at its
       west end, slices facing it, drains along it and the tracker's links
       around the front end.
     - floorplan check, first placed top
   * - DR9
     - With one feed point per bump, a bump cell over a slice's SRAM column
       (about 5.6 mW) read about 3.9% drop at the top against its 2.25%.
     - serious
     - Each bump is a 16 um pad on the M9 straps, which reads about 1.9%.
     - IR check of ``vdi_top``
   * - DR10
     - A 30 um spare grid leaves cells up to about 32 um from a set along
       Manhattan wires, and grid points on macros are lost.
     - minor
     - A grid of at most 22 um over the logic area, made denser to about 2%
       of cell area.
     - spare-cell check
   * - DR11
     - At W = 250 the keep-out's halo was 1.3 um from the front end, and a
       narrower die put it on the front end.
     - minor
     - The front end's east edge is held at W/3 - 24 or further west.
     - floorplan check
   * - DR12
     - At 32 entries, 150 to 200 cells an entry over 128 entries put the
       slice at 23,000 to 30,000 cells against 19,000.
     - minor
     - No change beyond stating it. The first synthesis sets
       ``MERGE_DEPTH`` within 16 to 48.
     - first synthesis record
   * - DR13
     - The exit criterion asks for four events a cycle, but markers take
       lane slots, so events alone reach about 3.94 a cycle with no stall.
     - minor
     - The target is read as four lane words a cycle with no stall, and the
       events figure is reported beside it.
     - ``test=workload``
   * - DR14
     - The Rev B wait counter on bank 0's gated clock leaf froze while bank 3
       was busy, and a drain waited past eight cycles.
     - minor
     - Spare flops hang on ungated leaves.
     - spare-cell check, ``test=hotspot`` on the Rev B final netlist
   * - R2-1
     - Only a drain clears a slot. After a core reset in mid-scan, with 700
       counts of label 0 in position 20 not yet drained, a start write of 0
       and a new scan report position 20 with 700 too many. After power-up
       the first 512 positions start from random contents.
     - serious
     - After every core reset each slice writes zero to all 128 slots of its
       four banks (128 cycles). Lanes stall and ``STATUS`` is not idle until
       the clear is done.
     - ``test=core_reset``, and every run that checks counts, because the
       register-file model starts random
   * - R2-2
     - With the sink held off at B = 0, a quiet lane's markers run to 40000.
       Once B reaches 512 the half-range compare puts that lane behind
       position 512, which never closes, and the other lanes stall at 1024.
     - serious
     - A valid marker at ``(T - B) mod 2^16`` of 32768 or more stalls its
       lane until B advances. The lane furthest behind never meets it.
     - ``test=window``
   * - R2-3
     - A start write of 0 after a scan of tags 0 to 999 takes effect in the
       drain controller before the tracker's pointer (999) catches up.
       Position 0 drains at once with zero counts, and its real events are
       dropped as late.
     - serious
     - The start write also sets the drain controller's pointer to S - 1,
       the tracker's pointer is ignored until the tracker confirms the start,
       and ``reg_ack`` waits for that.
     - ``test=scans``
   * - R2-4
     - A core reset between a map read's ``cfg_req`` and its reply. The front
       end forgets the access, the core side keeps waiting, and ``reg_ack``
       never rises until the port reset.
     - serious
     - The core reset clears the issued state of an unanswered access, so it
       is issued again and performed once after the reset. The staging
       register has no reset.
     - ``test=reset_sweep``, ``test=core_reset``
   * - R2-5
     - A code with two equal valid labels. Four events of one position in one
       cycle make a count of 8, which the 3-bit entry count wraps to 0, and
       fewer events count twice.
     - serious
     - Each event counts once. The region table drops the second label when
       it equals the first.
     - ``test=map``
   * - R3-1
     - Found by the fence and drain model. One event for tag 0, no marker for
       it, and every lane pointer at B - 1: ``STATUS.idle`` read 1, a start
       write of 0 was taken, both lanes then marked 0, and position 0 drained
       with a count of 1 from the old scan.
     - serious
     - Idle also needs that no event has been accepted for a position at or
       after B. Each ingress unit keeps its newest accepted tag and reports
       an event past its own marker.
     - Fence and drain model (seeded fault), ``test=fence``,
       ``test=quiet_lane``
   * - R3-2
     - Found by the bank pipeline model. Two increments of 1 to one slot in
       consecutive cycles, with the slot's drain request in the second cycle,
       lose one count if the issuing entry takes input. No hot spot is
       needed.
     - serious
     - Covered by the DR2 rule. Forwarding needs three paths, for read
       spacings of 1, 2 and 3 cycles.
     - Bank pipeline model (seeded faults), ``test=hotspot``
   * - R3-3
     - Found by the first global route of the placed top. The western
       slices' ports lie over the keep-out's x range and the front end's
       ``inc_`` and ``cfg_`` pins lay level with it, so 14,826 global-route
       overflows (M6 and M4) gathered in the two 10 um lanes beside the
       keep-out, on ``drn_data`` and ``inc*_entry``.
     - serious
     - Fixed. The front end's pins face the two lanes, and the slice's ports
       stand east of the keep-out's halo (local x 53 um and on). The trial
       on these pins still overflowed by 25,442 (``top_grt_r9``), because
       the top's own cells filled the lanes and took their M2 tracks and pin
       access. The rows are now cut over the band's whole height beside the
       keep-out, and the trial routed with no overflow (``top_grt_r10``).
     - global route of ``vdi_top`` (``top_grt_r10``), floorplan check item
       "ports east of the keep-out"
   * - R3-4
     - Found by the spare-cell stage. The top's own logic is spread over the
       west strip, the band and two channels, and a 25 um reach needs a set
       about every 21 um there, which takes 4.5% of the top's cell area
       against about 2%.
     - minor
     - Open. The two spare targets conflict at the top (4.64% in the placed
       top of ``top_place_r10``). The partitions meet both (slice 2.29%,
       front end 2.28%, placed by the flow's own stage).
     - spare-cell check
   * - R3-5
     - Found by ``test=quiet_lane``. The first fix of R3-1 kept each lane's
       newest accepted tag without following B. After an event for position
       10 and a long quiet stretch, idle read 1 while the lane held an event
       for position 32800, because the half-range compare had wrapped.
     - serious
     - The newest tag is dropped once its position has drained, so it stays
       within the window of B.
     - ``test=quiet_lane``
   * - R3-6
     - Found by the front end's first whole sign-off run. Each spare set's
       tie net carried the tie cell's own name, which every netlist reader
       refused, so the equivalence, gate simulation, power and IR checks
       could not run.
     - serious
     - Fixed. The tie nets are named ``spare_N_low``.
     - whole run of ``vdi_slice`` (``slice_route_r10``)
   * - R3-7
     - Found by the top's clock-tree trial. Each result-buffer entry of the
       drain had one clock gate for its 144 registers, which the tree
       clocked about 170 ps ahead of them, and the path from ``res_tready``
       to its enable missed setup by 54 ps.
     - serious
     - Fixed after the freeze (RTL freeze record, "Changes after the freeze"). The gates take
       their enables from flops only, for every cycle in which an entry can
       load, and ``res_tready`` ends on the registers' data selects. Each
       entry keeps four gates of 36 registers.
     - lockstep simulation of the old and new drain in the change's review;
       top clock tree and setup after the change
   * - R3-8
     - Found by the slice's mutant survivors. A bundle meets a merge queue
       two cycles after the room test that admitted it, and the bank issues
       in at least two of those three cycles, so inputs meet at most entries
       0 to 10 and entries 14 and 15 never hold an entry. The room rule holds
       back eight entries where the worst case leaves two unused.
     - minor
     - Fixed after the freeze (RTL freeze record, "Changes after the freeze"). A queue holds
       back six entries, because the head issues in at least two of the
       three cycles before the insert, so all 16 entries can hold an entry.
       Five would drop an input after a drain read in that window.
     - ``test=fill`` in
       ``make bench`` (entry 15 reached; sign-off runs the same bursts inside
       ``test=fence``), slice and top mutants
   * - R4-1
     - Found by the top's whole sign-off run on top_route_r16. The shifting
       result buffer moved every entry on a pop, so ``res_tready`` (500 ps
       outside) fanned out to the data selects of all 432 buffer registers,
       and setup missed by 119.7 ps at SS on 468 endpoints.
     - serious
     - Fixed after the freeze (RTL freeze record, "Result buffer as a
       ring"). The entries stay in place under one-hot write and read
       pointers, and ``res_tready`` reaches only the pointers, the valid
       flags and the ``res_tvalid`` flop.
     - lockstep simulation in the change's review, ``make bench``, the
       room assertion on a planted request rule, the top's next run
   * - R4-2
     - Found by the flat timing of the whole chip on top_route_r18, once it
       checked the kit's slew limit at every pin. The partitions' views carry
       no limit on their pins, so neither the top's repair nor the top's own
       timing saw the front end's BUFx2 port buffers drive up to 220 um of
       wire to the east slices: 498 pins over 320 ps (1,196.8 ps at worst)
       and setup 128.2 ps short on 15 of them. A first fix with
       ``repair_design -max_wire_length 80`` (r19) stopped at global
       routing, where a repair buffer stood too far from any row.
     - serious
     - Fixed in r27 and r28: the partitions budget 20 fF on every output,
       the top's SDC puts the kit's slew limit on the views' pins, nets over
       80 um get repeaters from the floorplan, slew is repaired again on the
       final global route and by a second closing repair, which times the
       paths into the partitions with 45 ps more setup uncertainty (top route
       record, r27 and r28). Flat timing of r28 passes: setup +14.0 ps, no
       pin over the slew or capacitance limit.
     - ``make flat-timing`` with its slew and capacitance limits, and the
       planted 20 ps limit in ``make flat-timing-bad``; top runs r20 to r27
   * - R4-3
     - Found by a trial of the band repeaters on the views of r15 and r11
       (top route record, r27). Nets that the global router routed again
       last came out round a slice by the die's edge (56 nets, 270 to 316 um
       for 60 to 90 um of path, up to 956 ps of slew), and neither the stock
       repair at global routing, which runs before those routes, nor the
       closing repair, which buffers along a net's estimate, judged them.
       After r27's first closing repair one net that it had routed again read
       351.1 ps of slew.
     - serious
     - Fixed in r27: slew and capacitance are repaired on the final global
       route (``flow/vdi_top/route_finish.tcl``), and the top's closing
       repair runs a second time on its own result (``mk/top.mk``). r27 has
       3 detoured nets and no pin over the slew limit.
     - the top's whole run (sign-off ``electrical``) and ``make
       flat-timing`` on r27
   * - R4-4
     - Found by reading the flat miss of r27. The slice's timing view reads
       the path into ``u_slice2/inc_entry[88]`` 44 ps better than flat
       timing does (+41.6 against -2.4 ps), so the top's repairs, which time
       on the views, cannot see the last flat miss. About 21 ps of it are the
       derates on the slice's internal data and clock paths; the rest was
       not traced.
     - minor
     - Worked round in r28: the top's second closing repair adds 45 ps of
       setup uncertainty on every path captured at a partition's clock pin
       (``constraints/vdi_top_repair.sdc``). The views themselves are
       unchanged, so a chip team timing on them must keep that margin
       (integration notes).
     - ``make flat-timing`` on r28
   * - R4-5
     - Found by reading the top spare check's misses on r28. The last three
       detoured nets of R4-3 ran along the die's margin outside the core,
       under and over the slices (one 99 um under ``u_slice1`` on M2), and
       up the gap between the south slices; their repeaters stood 43 to
       82 um from the nearest spare set, and their paths took about twice
       the wire that the band gives them.
     - minor
     - Fixed in r29: obstructions on M1 to M6 over the die margins beside
       the slices before global routing (Specification, "Die margins");
       r29 and r30 have no net in those margins.
     - the top's spare check (reach) on r29 and r30; a probe of the routed
       wires in the margins (top route record, r29)
   * - R4-6
     - Found by the top's spare check on r28 and by Rev B's spare check on
       r29. The top's sets were planned over the logic placed at placement,
       so a hold buffer added later in a hole of the north gap stood
       26.6 um from a set; and the two sets beside ``u_regs`` counted in the
       cover, so once Rev B used them and a third set, cells beside
       ``u_regs`` stood 33.6 um from a full set.
     - minor
     - Fixed in r29 and r30 by the top's own spare stage: the narrow
       channels' rows count as logic, and the sets reserved for Rev B reach
       nothing in the cover. The share stays above its band at the top
       (pending list).
     - ``make check-spares`` on both revisions of the top
   * - R4-7
     - Found by ``make clock-tree`` on r29 and r30. The small zones of the
       top's tree that hold only spare flops (the front end's gaps, the gap
       between the north slices) hang on chains of up to 14 delay buffers,
       aligned at the slow corner. Such a chain scales between the corners
       unlike the rest of the tree: on r29 its flops came 13 ps before all
       others at FF (spread 53.7 ps against 47), and on r30 before the trim
       the spreads read 53.8 ps at SS and 57.1 ps at FF. A first trim that
       timed FF alone moved the south gap's zone to the last place at SS
       (61.7 ps).
     - minor
     - Open. A clock trim after the closing repair times both corners,
       each in a session of its own, and swaps delay buffers over at most
       16 flops from LVT to RVT until both spreads are 3 ps inside the bar
       (``flow/vdi_top/clock_trim.tcl``); on r30's tree it gave 43.7 and
       45.6 ps. On r31 lane 3's lookup registers behind their clock gate
       came 16 ps late at SS, which a trim that only delays early flops
       cannot mend (60.2 and 54.1 ps). r33's tree, on a new placement,
       reads 49.7 and 49.1 ps after the trim (pending list). Aligning the
       tree at both corners remains the better cure.
     - ``make clock-tree LEVEL=vdi_top`` at SS and FF
   * - R4-8
     - Found by the top's whole runs of r29 and r30 (sign-off ``clocks``).
       Two leaves reached 73 and 69 um from their drivers, and their far
       flops read 66.2 and 63.5 ps of clock slew at TT against 60. The
       leaf split of ``clock_balance.tcl`` had passed over both, because
       one also drove a dummy load of the tree builder (``clkload*``) and
       the other a clock gate that the script moves later, and either made
       the leaf look like a branch.
     - serious
     - Fixed in r30 and r31: dummy loads and clock gates no longer keep a
       leaf's registers from the split; r31's tree split nine leaves, and
       no leaf's register lies more than 40 um from its driver.
     - the top's whole run (sign-off ``clocks``) on r31
   * - R5-1
     - With B at 0, lane 2 marks 0x7FBC and then sends events for 0x8016,
       0x80E8 and 0x7FC6, 10 to 300 past its marker, as the source rule
       allows. Its pointer stands 32700 past B, so the first two lie 32768
       or more past B, and the half-range test dropped them as late:
       ``LATE`` read 2 and their counts never drained (Rev B also set
       ``STATUS.late_event``). The fence and drain model carried the same
       test and did not see it, because it compared drained counts with
       accepted events only.
     - serious
     - Fixed in the RTL, the reference model and the fence and drain model:
       an event 32768 or more past B that lies 1 to 512 past its own lane's
       pointer stalls as newer than the window (Interface, Events). The
       change was checked against every (M - B, tag - B) pair with no
       mismatch between the ingress and the model, and in a model variant
       with late words (RTL freeze record).
     - ``test=quiet_lane`` (fails on the old ingress), model case
       ``far_lane``, the model's seeded fault ``OWN_WINDOW_STALL``
       (``make model-faults``), ``top_route_r33``
   * - RB-1
     - Found by the review of the Rev B plan. The Rev B arbiter joins the
       four banks' requests and queue heads into one decision and returns it
       to every bank's issue and merge-queue gates. Built from the spare sets
       beside the arbiter, whose cells are spread over the four banks so that
       the sets stand 30 to 50 um from each bank, the trial on the slice of
       ``slice_route_r10`` read about -210 ps at SS against +22 to +41 ps in
       Rev A.
     - serious
     - Fixed in the plan (RB-4). Each bank grants itself from its own drain
       flops, and the middle's decision lands on D pins only. The rule in
       Interface (Accumulation rules) is restated. The routed trial on the slice
       still misses by 0.7 ps on one endpoint.
     - trial timing of the mapped Rev B arbiter on the routed slice
       (revb_slice_t2 to revb_slice_t4)
   * - RB-2
     - Found by the same review. The wait counter, the decision and its next
       state use every gate of the two spare sets beside the arbiter, and the
       four grants fit only by moving inputs of Rev A's own arbiter cells and
       grant buffers. The spare gates are dont_touch, and rewiring them stops
       with ODB-0370 until that is cleared.
     - minor
     - Fixed. Specification, "Rev B", names every rewired Rev A cell and
       takes the per-bank gates from the sets beside each bank.
     - Rev B layout comparison and equivalence
   * - RB-3
     - Found by the same review. ``STATUS`` is listed read-only, but Rev B
       clears bit 2 on a write of one. The reset value of
       ``STATUS.late_event`` is not stated, and a late event in the cycle of
       a write to ``LATE`` is lost from the count while the status bit keeps
       it, with no outcome given.
     - minor
     - Fixed in Interface (Registers): the bit is write-one-to-clear, cleared
       by the core reset and kept by the register-port reset, and a drop in
       the cycle of a clearing write is not counted in ``LATE`` but keeps the
       bit set.
     - Rev B bench (``test=late_event``)
   * - RB-4
     - Found by the review of the registered decision. A decision decoded
       from the three counter flops in the middle of the slice still reaches
       every bank's increment grant over the same 25 um. On the trial's worst
       path the grant is needed by 523 ps and the crossing costs 135 ps, so
       even a bare flop in the middle misses by about 32 ps, and two or three
       decode levels by 90 to 120 ps.
     - serious
     - Fixed. Each bank steps its own ``drain_fenced`` and ``drain_request``
       flops through idle, fenced, waiting and read, and decodes its grant
       from them. The middle computes only ``drain_go``, which reaches the
       fence flops' D pins.
     - revb_slice_t4 (setup -0.7 ps, from -207.7 ps)
   * - RB-5
     - Found by the same review. A grant of ``drain_request[k] & win`` needs a
       NAND2 per bank that the two sets beside the arbiter do not have once
       the counter has taken their gates.
     - minor
     - Fixed with RB-4. The per-bank gates come from the sets nearest each
       bank's flops.
     - Rev B equivalence and layout comparison
   * - RB-6
     - Found by the same review. The registered decision grants an
       uncontended drain one cycle later than the first Rev B rule, and a hot
       spot delays it by 0 to 6 cycles, so the Rev B bench's limit of 7 fails
       and its planted fault (a win after six lost cycles) reads the same as
       the new rule.
     - minor
     - Fixed. ``test=aging`` requires the delay to rise to 6 and stay there,
       equal latency at seven, eight and nine cycles of hot spot, and a quiet
       drain one cycle over Rev A's. A decision one cycle early or late
       fails it.
     - ``make revb-tb`` and ``revb-tb-reva``
