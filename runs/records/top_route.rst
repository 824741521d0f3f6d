Top lanes, clock tree and routing
=================================

The top is taken from placement through the clock tree, global and detailed routing and the
closing repair to GDS, on the partitions' views written from their finished blocks. Figures at
the clock tree are the flow's own: slow corner for setup, fast corner for hold, 5% derates,
28 ps and 8 ps uncertainty, placement parasitics with clock wires timed as M5.

Lanes beside the keep-out
-------------------------

With the slice's ports moved east of the keep-out (slice record, r9 on), a global route of the
placed top still overflowed, now by 25,442 (``top_grt_r9``, M6 15,880 and M4 6,696). Nearly all
of it lay between x 60 and 120 um and y 80 and 150 um, on ``inc0_entry`` to ``inc3_entry``, and
much of it was reported at gcells of zero capacity inside the keep-out, where the router had
pushed wires that found no room in the lanes. The top's own cells filled the lanes (the placed
picture of ``top_place_r7``), and their pins and M2 rails took the lanes' lower tracks. The
placement rows are now cut over the band's whole height across the keep-out's x range, not
only over the keep-out itself, so no cell, tap or filler stands in a lane. The same global
route then had no overflow (``top_grt_r10``):

.. code-block:: text

   M2   590008   152828   25.90%   0 / 0 / 0
   M4   558285    92402   16.55%   0 / 0 / 0
   M6   347533    47130   13.56%   0 / 0 / 0
   Total 3114176 504876  16.21%   0 / 0 / 0

A band of 76 um was tried first and dropped unrun, because its taller die would have left the
front end 17.5 um from the north and south core edges, over the 12 um channel limit.

Clock tree
----------

The tree builder gives the partitions' clock pins a macro tree and delays the register tree by
the clock-tree path in their views. ``flow/vdi_top/clock_balance.tcl`` then reads each view's
internal latency (the midpoint of its shortest and longest clock-tree path) and adds delay
buffers until the top's registers and each partition's registers (pin arrival plus internal
latency) agree within 10 ps at the slow corner. On a trial placement whose slice view came from
placement, the view's clock pin carried the whole clock net's load (358 fF) and the tree reached
1.9 ns, so that trial is not reported.

The first tree on the finished views (run r11) gave:

=================== ================== ==========================================
Group               Slow corner, ps    Note
=================== ================== ==========================================
top registers       566.5 / 602.4 /    2,235 registers, min / mean / max
                    704.3
front end           359.6 + 245.7      pin arrival plus the view's latency
slices 0 to 3       366.0 to 380.8     each plus 228.7
                    + 228.7
``reg_clk``         124.0 / 126.4      83 registers
=================== ================== ==========================================

Nine alignment buffers were added. The repair after the tree left setup at -65.8 ps (TNS
-1,165 ps, 335 endpoints) and hold at -87.4 ps after 229 hold buffers. The worst setup path
runs from ``res_tready`` to the enable of a result-buffer clock gate in the drain. In the first
trial (the drain's three entries gated by one gate each) it missed by 54 ps, and with four
gates an entry it still missed by 63 ps, because the tree builder hung the top's clock gates (32
in the netlist) on the macro tree with the partitions, behind the delay buffers that it inserted there, and not
on the register tree. The gates are therefore clocked on a branch of their own, and the top's
registers spread over 138 ps at the slow corner (566.5 to 704.3 ps). The two worst paths
reported read the gates' clock pins through ``clkbuf_leaf_*_clk`` and chains of
``delaybuf_*_clk``, and the free registers' through the ``*_clk_regs`` tree. The
worst hold path is of the same kind: a gated register in lane 2's ingress launches on the macro
branch at 313 ps (fast corner), and ``lane_ready``'s scan input captures on the register tree
at 455 ps. Taking the gates onto the register tree needs a change in how the top's tree is
built, which was not made in this pass.

Routing and the first whole run (r13)
-------------------------------------

The route stage's repair after global routing stopped twice on GRT-0232 in its incremental
route (r11, and r12 with ``-allow_congestion``), on a few nets over the front end, although
the first global route had no overflow (M2 27.1%, M4 18.8%, M6 12.5% used). Run r13 skips that
repair (``SKIP_INCREMENTAL_REPAIR``). Detailed routing then took 20 min at 8 threads and ended
with no marker, and the top was finished to GDS with the partitions' layouts merged: 86,784
instances with fill, 55,139 um2 including the partitions.

The closing repair read the routed top at setup -1,238 ps, hold -209.5 ps, 12 capacitance and
3,030 slew violations with its own extraction. Its ``repair_design`` inserted 30 buffers in 233
nets, and ``repair_timing`` then stopped with GRT-0703 (no routing segment at a pin position).
The top therefore has no closing-repair database, and its whole run read the routed database
(``signoff run -D results=build/vdi_top/results/asap7/vdi_top/base``). It failed:

=============== =====================================================================
Check           Figure
=============== =====================================================================
slack           setup -1.238 ns on 1,196 of 5,312 endpoints, from the core reset
                synchronizer to the ingress; output setup -167 ps at ``scan_out[5]``;
                hold -190 ps on 419 endpoints; pulse width -290 ps at a spare flop
electrical      3,030 pins over the slew limit (102.7 ns on the drain's SE pins), 12
                over the capacitance limit
clocks          port skew 245 ps against 47 ps; clock slew 704 ps at 17 pins (TT)
macros          10 differences between the slice view and the layout
lvs             2 shorts from top nets into ``u_slice0`` and ``u_slice1``
ir              stopped: a VSS bump point beside the keep-out lies on no VSS wire
mutants         control 13 of 20 against a bar of 14 (listed)
=============== =====================================================================

It passed placement, grid, structure, crossings, parasitics, equivalence, corners, design,
constrained, exceptions, SDC, RTL, bench (16 of 16), gate simulation, power and routing.

The timing and electrical misses come from nets that reached routing without a repair: the
scan-enable and reset fan-outs and long nets over the band. The partitions' flows repaired
those at global routing. Next steps, in order:

* find why the repair at global routing cannot finish its incremental route on the top (the
  two nets over the front end) or repair the routed top without ``global_route
  -start_incremental``;
* hang the top's clock gates on the register tree, not on the partitions' macro branch;
* leave out bump points that fall in the mesh's hole, and compare the slice view's
  obstructions with the slice's routing to explain the two shorts.

Closing repair without the incremental route (r13, stage ``eco``)
-----------------------------------------------------------------

With ``ECO_INCREMENTAL_ROUTE`` at 0 the closing repair ran on the routed top: 30 buffers for slew
and capacitance, 1,047 resized cells, 22 hold buffers, 1,972 cells new, resized or moved and
7,737 beside them, and 11,015 nets routed again after a new global route. Detailed routing ended
with no marker. Its GDS merge first stopped, because the front end's closing-repair results had
been removed by a rerun of that stage (its Makefile input had changed) and were being rebuilt.
Once they were back, the flow's ``do-gds`` step of the top's ``eco`` variant was run by hand, so
the top's ``eco`` stamp was never written and ``make`` will run the stage again.

The whole run on that database failed or left open:

=============== =====================================================================
Check           Figure
=============== =====================================================================
slack           setup -1.003 ns on 1,329 of 5,312 endpoints (SS), -568 ps (TT),
                -364 ps (FF); hold -107 ps on 44 endpoints (SS), 818 at FF
electrical      2,867 pins over the slew limit (68 ns on the drain's SE pins), 4 over
                the capacitance limit
routing, lvs    5 nets open in the west strip's ingress (M1 pins not reached), and one
                short from ``scan_out[0]`` and ``scan_out[6]`` into ``u_slice1``
parasitics      the same 5 nets without full parasitics
levels          the partitions' GDS had been rewritten since their own runs judged them
clocks, macros, as in the routed run
ir, mutants
=============== =====================================================================

It passed DRC, bench, gate simulation, equivalence, power and the rest. The repair brought
setup from -1.238 to -1.003 ns and hold from -190 to -107 ps but did not reach the scan-enable
net's slew, and the new global route left five nets open, so the routed database of r13 stays
the better one for routing and the repaired one for timing.

Flat timing of the whole chip
-----------------------------

``make flat-timing`` read every level's closing-repair netlist and extraction (the top's, the
slice's on all four copies and the front end's), one session a mode and corner, in 2 to 3 min
each:

======= ======= =============================== ===============================
Mode    Corner  Setup                           Hold
======= ======= =============================== ===============================
func    SS      -1,002.6 ps, 1,928 endpoints    -107.1 ps, 44 endpoints
func    FF      -364.2 ps, 1,054 endpoints      -108.3 ps, 839 endpoints
shift   SS      +672.5 ps                       -107.1 ps, 44 endpoints
shift   FF      +799.9 ps                       -108.3 ps, 839 endpoints
======= ======= =============================== ===============================

It also failed on 7 drivers without full parasitics, the top's open nets. Its figures agree
with the top's whole run (-1.003 ns and -107 ps at SS), so the misses lie in the top's own
logic and at its boundary, not inside the partitions.

Clock tree as routed
--------------------

``make clock-tree LEVEL=vdi_top`` on the closing-repair database (func, SS, with extraction):

=================== ============================== ==========================================
Sinks               Arrival min / mean / max, ps   Note
=================== ============================== ==========================================
top registers       735.1 / 859.5 / 1,089.6        2,235 registers, spread 354.5 ps
top clock gates     684.3 / 789.5 / 923.4          32 gates
partition pins      590.4 to 714.1                 plus 306.7 (slice) and 296.4 (front end)
                                                   mean internal latency
``reg_clk``         111.9 / 115.2 / 118.9          83 registers
=================== ============================== ==========================================

The tree as built had put the top's registers within 138 ps of each other with placement
estimates. Routed, they spread over 354 ps, and the worst launch-to-capture skew is 301 ps
between the two flops of a spare set. Against the top's mean of 860 ps the slices' registers
stand at 897 to 915 ps (pin plus mean internal latency) and the front end's at 1,011 ps, so the
alignment was lost in routing too. The top's own spread is what breaks setup, hold and port
skew first.

Runs r14 to r16: trees, zone clock and the front end's edge
-----------------------------------------------------------

r14 was the first top on the views of ``slice_route_r11`` and ``frontend_route_r15``, with the
nets across the front end chained and the scan enable and resets built as trees before the
clock tree (record of the top's nets), the zone tree (record of the top's clock tree) and the
repair at global routing switched on again. It ran through global routing with no overflow
and no GRT-0232:

============================ ============== ============== =============
Stage (SS, flow's estimate)  r13            r14            r16
============================ ============== ============== =============
Placement setup              -14.8 ps       -24.2 ps       -27.9 ps
Clock tree setup / hold      -65.8 / -87 ps -69.0 / +18 ps -112.6 / +18 ps
Global route setup           repair skipped -196.7 ps      -126.8 ps
Global route hold            repair skipped +18.0 ps       +12.4 ps
Routed setup / hold          -1,238 / -190  -140.3 / -4.5  -119.0 / +9.8
Router markers               0              21             0
============================ ============== ============== =============

Two causes were read from r14's global route:

* ``scan_out[5]`` missed by 196.7 ps. Slice 2's scan output leaves the slice 544 ps after its
  clock pin and had about 420 um of wire around the front end to the west edge, against one
  cycle less the 283 ps outside. The slices' chains now leave on the east edge, at the ends
  of the band. In r16 no scan port is among the failing endpoints.
* 21 router markers remained after 64 iterations, all shorts and spacing on M6 at x 50.54 um,
  the front end's east edge, between the top's VDD straps and the nets of the front end's
  pins (``inc1_entry[44]`` and others). The new views block M1 to M6 up to the partition's
  edge, so those pins are reached from outside it, where the top's M5 and M6 straps ended
  0.1 um from the edge. The straps now stop 1 um short of every partition (``-halo`` of the
  partitions' grid), and r16 routed with no marker.

The remaining setup misses are the result buffer's 432 registers, which take ``res_tready``
(500 ps outside) on their data selects and are clocked about 85 ps ahead of the mean of the
port registers after global routing, because the west strip's zone arrives later once its
clock wires are routed around the front end. A trial that delayed the drain's gated branches
by 90 ps (``GATE_OFFSETS``, run top_r15b, not kept) improved the worst path by only 20 ps at
the clock tree and left a hold miss, and was stopped.

r14 itself does not stand: ``flow/vdi_top/spine.tcl`` changed while it ran, so its placement
does not match the committed scripts, and ``make`` redid its floorplan when the closing repair
was asked for. Its closing repair, run by hand on a copy, stopped at 20 router markers. r15 was
a global-route trial of the two fixes in a folder of its own, and r16 is the same flow from the
committed scripts through ``make``, with the same figures up to global routing.

r16 signed-off figures
~~~~~~~~~~~~~~~~~~~~~~

The closing repair of r16 resized or added 177 cells and routed 1,667 nets again with no router
marker. The last whole run of r16 ends SIGNOFF OPEN (27 checks pass; open: slack, mutants,
record), on partitions whose own whole runs pass:

=================================== ================== ==================
Figure                              r13 (closing rep.) r16 (closing rep.)
=================================== ================== ==================
Setup func SS / TT / FF             -1.003 / -0.568 /  -0.120 / +0.028 /
                                    -0.364 ns          +0.109 ns
Failing setup endpoints (SS)        1,329              468
Hold SS / FF                        -107 / -107 ps     +16.6 / +3.3 ps
Slew and capacitance pins over      2,867 and 4        0 and 0
Port skew (SS) / clock slew (TT)    194 / 251 ps       21.4 / 50.7 ps
Open nets, shorts                   5, 1               0, 0
VSS / VDD drop                      2.81% / -          1.44% / 1.06%
DRC, LVS                            DRC pass           pass, pass
=================================== ================== ==================

``make clock-tree LEVEL=vdi_top`` reads the top's flops over 510.9 to 559.3 ps at SS (48.3 ps
against the 47 ps bar) and 59.2 ps at FF, and ``make flat-timing`` reads the whole chip at
-212.4 ps setup at SS on the same result-buffer paths, with FF and shift passing.

r17 and r18: the ring result buffer
-----------------------------------

The result buffer became a ring of three entries that never move (RTL freeze record, "Result
buffer as a ring"), so ``res_tready`` reaches seven flops in place of 432 data selects. The top
was built again from synthesis on the same partition views (r17). Setup at global routing was
+28.0 ps against -126.8 ps in r15, and the routed block read +18.8 ps before its closing repair.
r17's whole run passed slack (+18.4 ps at SS; the ``res_tready`` paths +31.9 ps and the
``res_tdata`` outputs +67.3 ps, where the review had estimated +80 to +120 ps) and hold, but
failed clock slew::

   FAIL  clocks       14 of 16 items passed, 218 s
           fail slew/func/TT: 66.63 ps (at most 60), u_drain/pointer_copy[2]$_SDFFE_PN1P_/CLK; 27 of 2305 pins over

The slew was the same at every corner (67.7 ps at FF), so it came from the wire and the load.
The 27 pins hung on one leaf of the band with 40 flops, where the tree builder had left 24: the
step that moves stray flops off branch nets had put 16 more on the nearest leaf. That step now
moves a flop only to a leaf with fewer than 24 flops (``LEAF_MAX_FLOPS``), or else to a new copy
of the nearest leaf's driver. In r18, rebuilt from the clock tree, that leaf holds 24 flops and
the largest clock-pin slew is 54.9 ps at TT. r17's levels check also failed, because both
partitions' whole runs predated the RTL change (``rtl/top/vdi_drain.sv`` is an input of their
benches). Both were run whole again with ``--record`` on the new RTL and gave SIGNOFF PASS.

r18's whole run ends SIGNOFF OPEN with 28 checks passing. The only open items are the control
mutants (13 of 20, bar 14; top mutants record) and, following from them, the record::

   PASS  slack        30 of 30 items passed, 63 s
   PASS  clocks       16 of 16 items passed, 158 s
   OPEN  mutants      1 of 2 items passed, 1404 s
   SIGNOFF OPEN vdi_top (not signed off): 28 passed; open: mutants, record

=================================== ================== ==================
Figure                              r16 (closing rep.) r18 (closing rep.)
=================================== ================== ==================
Setup func SS / TT / FF             -119.7 / +28.4 /   +16.3 / +126.9 /
                                    +109.4 ps          +170.6 ps
Hold SS / FF                        +16.6 / +3.3 ps    +25.8 / +7.5 ps
Port skew (SS) / clock slew (TT)    21.4 / 50.7 ps     18.2 / 54.9 ps
IR drop                             VSS 1.44%          1.44%
DRC, LVS, router markers            pass, pass, 0      pass, pass, 0
Own cell area                       2,518.6 um2        2,457.4 um2
``make clock-tree`` spread SS / FF  48.3 / 59.2 ps     36.6 / 45.7 ps
``make check-spares``               2.89%, 31.8 um     3.15%, 22.5 um
``make flat-timing`` func SS        -212.4 ps (494)    -128.2 ps (15)
=================================== ================== ==================

The flat SS misses of r18 are 15 inputs of the two east slices fed from the front end's output
registers. Those nets run 220 um from the front end's east edge through the band with no
repeater, from the front end's BUFx2 port buffer (82 fF, 678 ps of slew at the driver and
1,136 ps at the slice's pin in the flat timing), while the top's own timing reads them on the
views as met. r19 gives every top net over 80 um repeaters after placement
(``TOP_MAX_WIRE_UM``).

r19: repeaters on the long nets (dropped)
-----------------------------------------

r19 ran ``repair_design -max_wire_length 80`` after placement. It found 955 long wires and
inserted 1,331 buffers, and placement timing was repaired to +1.0 ps, but the repair at global
routing then buffered 51 nets again and could not legalize four of its buffers::

   [INFO RSZ-0038] Inserted 163 buffers in 51 nets.
   [INFO DPL-0035]  wire6139
   [ERROR DPL-0036] Detailed placement failed.

The repeaters follow the Steiner tree, which crosses the partitions, and the legalizer moves
them to the nearest rows, so the routed nets came out longer than estimated. r19 was stopped and
the top was restored to r18, whose stages ``make`` keeps. The long nets need repeaters placed by
the floorplan, as the spine script does for nets across the front end, which was not tried.

r20 to r26: repeaters at the partitions' pins
---------------------------------------------

The flat run gained a check of the kit's slew and capacitance limits at every pin, which the
partitions' views cannot give the top (they carry no limit on their pins). On r18 it reads 498
pins over the 320 ps limit at SS (185 at FF), worst 1,196.8 ps at ``u_slice3/hold5491/A``, all
at slice inputs fed from the front end's BUFx2 port buffers. The top's own timing on the views
reads the same nets (a probe script, not committed, on r18's routed database and extraction):
299 partition inputs over 320 ps, none of them flagged, because no limit stands on a view's
pin. Over the route length that the spine's path gives
(up the channel east of the front end, then along the band's seam with the slices):

============ ===== =========== ================
Route (um)   Pins  Over 320 ps Worst slew (ps)
============ ===== =========== ================
60 to 80        67           0            219.1
80 to 100      188           6            737.1
100 to 160      29          11            801.8
160 to 240     284         272          1,174.6
============ ===== =========== ================

Fix (Specification, "Wires at the partitions' pins"): every other signal net that ends at a
partition's pin and runs more than a set length along that path gets the spine's chains, before
the first repair, with repeaters outside the partitions and the keep-out's span.

* r20 (limit 80 um): 1,553 band repeaters on 776 nets; placement and the tree as before. The
  repair at global routing then stopped with DPL-0036, as r19 had: a repair buffer (wire6278)
  on the north edge of ``u_slice0`` where it meets the core's edge, 46 um from the nearest row,
  beyond the legalizer's 27 um. The repair puts buffers on Steiner points across the
  partitions, and the stock step legalizes straight after it.
* r21: before each legalization of that step, ``flow/vdi_top/route_prepare.tcl`` moves every
  cell on a partition (or within 0.5 um of one, or over the keep-out's span) to the nearest point
  outside by the spine's rule: 32 cells moved, global route with no overflow, setup +30.2 ps and
  hold +18.0 ps after the repair (margins 30 and 18 ps). Its whole run: setup +28.7 ps at SS,
  hold +7.5 ps at FF, IR, DRC, LVS and routing pass, but clock slew failed at TT (61.0 ps
  against 60 on 5 pins of one band leaf), and ``make check-spares`` failed the reach (93.3 um at
  wire6323, a repair buffer moved from the south edge of ``u_slice1`` to the die's south edge
  between two slices) with the share at 2.98%. Flat timing: func SS setup +14.5 ps (was
  -128.2 ps), hold +25.2 ps; FF setup +205.8 ps, hold +7.5 ps; but 25 pins over the slew limit
  at SS (worst 742.6 ps) and 19 at FF, all on 19 nets of 60 to 80 um from the front end to the
  west slices past the keep-out's span, which routed longer than the path says.
* r22 (limit 60 um): 1,631 band repeaters on 854 nets. Global routing ended with 2 gcells one
  track over (capacity 22, usage 23), both where the band's wires enter the north lane at the
  keep-out's west edge, and stopped with GRT-0116; the router named a 21% reserve instead of
  the platform's 25%.
* r23: r22's placement; the top's global routing reserved 21% of the tracks where the
  platform reserves 25%; a moved repair buffer went to the point outside nearest to the middle
  of the pins it connects, not to its own Steiner point; and a stray flop joined a clock leaf
  only within 25 um of the leaf's driver (``LEAF_REACH_UM``), where before it could join by the
  nearest pin and let a leaf grow along the channel (r21's 61.0 ps leaf ran 84 um, mostly spare
  flops; in r23 it kept 13 flops). Global route had no overflow and read setup +21.9 ps and
  hold +18.0 ps after its repair, but the routed block read setup -8.5 ps with 49 slew
  violations, against +27.2 ps and 16 in r21: with the smaller reserve the lanes beside the
  keep-out filled and the detailed router took the spine's nets round. Its whole run (stopped
  after the gate-level simulation, not recorded) failed slew on 30 pins (880.8 ps at
  ``u_base_link/spine_repeater804/A``), setup by 20.4 ps on 4 endpoints and clock slew at TT
  (78.9 ps on a leaf that the tree builder strung along the west edge); flat timing read setup
  -32.8 ps at SS and 49 pins over the slew limit; ``make check-spares`` 2.95% and a reach of
  67.5 um at a closing-repair buffer in the channel between the south slices. r23 was dropped
  and the 21% reserve with it.
* r24: r21's limit of 80 um and the platform's reserve, so that placement follows r21's up to
  the chains; a net of 60 to 80 um from a partition's output got one repeater 8 um from its
  driver (``repeat_port_nets``, 69 nets); the leaf reach and the moves to the middle of the
  pins stayed. The tree kept the band leaf of r21 to 11 flops. Global routing ended with one
  gcell one track over (capacity 22, usage 23), in the channel east of the front end at the
  band's south edge, and stopped with GRT-0116.
* r25: r24 with a reserve of 15% in that channel alone, the rest of the die at the platform's
  25%. Global routing went round its overflow loop more than twice without ending (73 extra
  iterations in 15 minutes, against one round in r21), and r25 was stopped there.
* r26: r21's placement again (limit 80 um, no port repeaters, the platform's reserve), with the
  leaf reach of 25 um and the moves of repair buffers to the middle of their pins. Placement
  matched r21's (same spare sets, 1,553 band repeaters) and the tree kept the band leaf to 13
  flops. Global route: no overflow, setup +30.2 ps and hold +18.0 ps after its repair; routed
  block setup +28.4 ps, hold -13.7 ps, 16 slew violations, as r21. Its whole run (stopped after
  the routing check, not recorded) failed slew on 5 pins (692.7 ps at
  ``scan_enable_tree624/A``, on a spine chain's kept wire), setup by 7.7 ps (``lane_valid[2]``
  to a lane's clock-gate enable) and clock slew at TT (63.4 ps at a spare flop's leaf).
  ``make clock-tree``: FF spread 47.7 ps against 47. ``make check-spares``: 2.98%, reach
  29.8 um. Flat timing: func SS setup -22.8 ps on 1 endpoint, hold +28.8 ps, 29 pins over the
  slew limit; FF setup +206.3 ps, hold +9.7 ps, 25 pins over.

What the attempts show
~~~~~~~~~~~~~~~~~~~~~~

Repeaters placed by the floorplan along the spine's path take flat setup from -128.2 ps to +14.5
ps (r21) and the pins over the slew limit from 498 to 25, but each run moves the tree, the
repair at global routing and the detailed router's detours enough that some other check of the
top's whole run misses by a few ps or a few pins (r21 clock slew 61.0 ps, r23 and r26 slew and
setup). The 19 nets of 60 to 80 um left over are the front end's BUFx2 port buffers driving the
band; every repeater given to them overfilled an entrance of the band (r22, r24, r25). Part of
the cause sits in the partitions' budget: their SDC sets 3 fF on every output, so the port
buffers are sized for no wire at all, while the top gives them 20 to 80 fF. A realistic output
load in the partitions' constraints, with both partitions built again, is the next attempt; it
was not run here. A probe (a scratch timing session on the front end's finished database, not
committed) put that load on its 568 increment outputs: with today's BUFx2 port buffers the front
end's own worst setup slack reads +10.0 ps at 3 fF (sign-off read +20.1 ps; the probe lacks its
settings), -38.4 ps at 20 fF and -105.6 ps at 40 fF, and the worst output slew 63.7, 105.7 and
203.7 ps. The front end's next build has to size those buffers for the band and close its
outputs again at that load. The top stays at r18, whose flow is the committed one; the trial
flow of r21 to r26 is in the commit before the one that restores r18's.

r27: the partitions' output load, limits at the views' pins, repair on the final global route
---------------------------------------------------------------------------------------------

Every level was built again in an empty build folder. The partitions were built with 20 fF on
every output (partition load record): ``slice_route_r12`` and ``frontend_route_r16``, both
SIGNOFF PASS in their whole runs. The top took the flow of r26 (band repeaters on nets at the
partitions over 80 um, cells moved off the partitions before each legalization at global
routing, leaf reach of 25 um) with four changes, each from a reading of a trial or of r27's own
stages:

* ``constraints/vdi_top_func.sdc`` and ``vdi_top_shift.sdc`` put the kit's 320 ps on every pin
  of the top (``set_max_transition 320 [current_design]``), so that the top's repairs and its
  own timing judge the pins of the partitions' views, which carry no limit of their own.
* ``flow/vdi_top/route_finish.tcl`` (the step after global routing) reads slew and
  capacitance on the final global route and repairs them until none is left or a round adds no
  buffer, then repairs timing once more and judges the changed nets again. A trial of r26's
  flow on the views of r15 and r11 (not recorded as a run of its own) had shown why: 56 nets
  came out of global routing round a south or north slice by the die's edge, 270 to 316 um for
  a path of 60 to 90 um (their guides already ran so), with up to 956 ps of slew, and neither
  the stock repair, which runs before the last incremental routes, nor the closing repair,
  which buffers along a net's estimate, touched them (32 pins over in that trial's sign-off
  electrical check). In r27 the rounds read 40, 3, 3, 3 and 3 violations, then 11 and 2 after
  the timing repair; global routing ended at setup +27.2 ps and hold +16.9 ps (margins 30 and
  18 ps), with 2 slew violations on the estimate.
* ``flow/vdi_top/clock_balance.tcl`` splits a clock leaf whose registers reach more than
  ``LEAF_SPLIT_UM`` (40 um) from its driver or whose slowest register reads over
  ``LEAF_SLEW_PS`` (45 ps) at the slow corner after the tree. The same trial had failed clock
  slew at 62.3 ps (TT) on a spare flop that the tree builder had hung 66 um from its leaf's
  driver, where the estimate read under 50 ps. In r27 three leaves were split (2, 3 and 5
  registers moved).
* The top's closing repair runs twice (``mk/top.mk``), the second time on the first's result
  and extraction with a setup margin of 15 ps, because the first pass routes the nets it
  changes and nothing judges them again: after the first pass the whole run failed slew on one
  net (92 um from ``u_reg_port/_279_``, an INVx1 in the band, to the register port's output
  buffer at the north edge, 351.1 ps at SS), and flat timing read the same pin and setup
  -3.2 ps on one endpoint. The second pass found 2 slew violations, changed 71 cells and routed
  759 nets again.

Results (second closing repair, ``top_route_r27``):

=============================== ================================= =================================
Figure                          r18                               r27
=============================== ================================= =================================
Top whole run                   OPEN: 28 pass, control mutants    OPEN: 28 pass, control mutants
Setup at SS (top, on the views) +16.3 ps                          +28.3 ps
Hold                            +7.5 ps                           +12.9 ps
Clock slew, TT                  54.9 ps                           41.6 ps
Port skew, SS                   18.2 ps                           19.4 ps (bar 47.15)
IR drop VSS                     1.44 %                            1.44 % (VDD 1.06 %)
Cells placed at the top         17,663                            19,236 (123,215 in all levels)
Flops' spread SS / FF           36.6 / 45.7 ps (bar 47)           41.9 / 46.1 ps
Flat setup, func SS             -128.2 ps on 15 endpoints         -2.4 ps on 1 endpoint
Flat hold, FF                   +7.5 ps                           +12.9 ps
Flat slew at SS / FF            498 / 185 pins over 320 ps        0 / 0 (worst slack +8.7 ps)
Routed nets with a detour       20                                3
=============================== ================================= =================================

A detour here is a routed signal net longer than 1.6 times its pins' half perimeter plus
40 um (a probe script on ``6_final.odb``, not committed; r21 also had 20, the trial 56).

The flat miss is one path, ``u_frontend/g_output[2].u_output/inc_entry[88]`` to
``u_slice2/u_bank1/in_slot[14]``, from the front end's east edge through the south lane to the
east slice: it reaches the slice's pin 440 ps after the front end's port, where the budget
gives the band 300 ps, and the slice takes 229 ps from its pin to the register through two
hold buffers and a BUFx2 input buffer. The top's own timing on the views reads the same path at
+41.6 ps (an OpenSTA session on the finished database with the flow's extraction, not
committed), so the slice's view is 44 ps optimistic at that pin against flat timing, which is
why neither closing repair saw it, also with the second pass's 15 ps margin. In the flat
report the slice takes 229.4 ps from its pin to the register's D (late, with the SDC's 5% cell
and net derate) and its clock 192.7 ps from its clock pin to the register (early, 5% less),
which with the register's 26.0 ps of setup makes 62.3 ps of setup at the pin, where the view's
arc reads 21.4 ps. About 21 ps of the 41 ps are the derates on those two internal paths; how the
view was written to leave them out, and where the rest comes from, was not traced. Flat timing
(``make flat-timing``) stays the only check that reads it.

r28: the second closing repair times the paths into the partitions with the views' gap
--------------------------------------------------------------------------------------

r27's flat miss showed that the slice's view reads a path into it 44 ps better than flat
timing. The second closing repair of r28 (``mk/top.mk``) reads ``constraints/vdi_top_repair.sdc``,
which sources the functional constraints and sets 73 ps of setup uncertainty (the SDC's 28 ps
and 45 ps for the gap) on every path captured at a partition's clock pin. Sign-off and flat
timing read the functional constraints as before. Everything up to r27's first closing repair
was kept by make (inputs unchanged) and the first pass gave r27's result again.

With those constraints the second pass read the routed block at -4.1 ps, found one endpoint
below its 15 ps margin, changed 72 cells and routed 785 nets again (r27: 71 and 759). Flat
timing on r28 (``chip_flat_r28``): func SS setup +14.0 ps and hold +27.9 ps, FF setup +224.9 ps
and hold +12.9 ps, shift passes at both corners, no pin over the kit's slew or capacitance
limits: ``FLAT-TIMING PASS``.

The whole run of r28 (``top_route_r28``, with ``--record``) ends SIGNOFF OPEN as r27's, on the
control mutants alone (13 of 20): setup +28.2 ps at SS, hold +12.9 ps at FF, clock slew
41.5 ps at TT, port skew 20.4 ps, IR drop 1.44% (VSS), DRC, LVS, routing and levels pass.
``make clock-tree LEVEL=vdi_top``: flops' spread 43.0 ps at SS and 46.1 ps at FF (bar 47).
``make check-spares``: unchanged from r27 (2.69%, 82.4 um at ``wire6299``).

r29 and r30: die margins, the top's own spare stage and the clock at the fast corner
------------------------------------------------------------------------------------

r28's spare check failed its reach at four repeaters in the gap between the south slices
(``wire6299`` 82.4 um from the nearest set) and at a hold buffer in the gap between the north
slices (26.6 um). A probe of the routed wires (a scratch script over ``6_final.odb``, not
committed) found three nets that ran along the die's margin outside the core, where the slices
meet the core's edge: ``net6605`` and ``net6302`` on M2 at y = 1.0 um from x = 57 to 156 um under
``u_slice1`` and then up the south gap, ``net6310`` over a north slice. These are the three
detours that r27 still counted.

r29 (commit ``f5de81d``) closed the margins beside the slices with obstructions on M1 to M6
before global routing (``flow/vdi_top/route_prepare.tcl``; Specification, "Die margins") and
gave the top its own spare stage (``flow/vdi_top/spares.tcl``), whose sets also reach every
1 um of row in the narrow channels, planned at 23 um. Its first global route stopped:

.. code-block:: text

   M4              535359         91950           17.18%             2 /  0 / 163
   Total          2871974        527442           18.37%             4 /  1 / 189
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named seven gcells, all at the west end of the lanes beside the keep-out
(x 66 um, y 88 and 139 to 148 um) and at the corner of the west channel and the band, each one
track over. The top's global routing now keeps 20% of the tracks in hand instead of 25%
(commit ``9714d66``); the second try routed with no overflow (17.5% of the tracks used), and
setup after the repair at global routing read +30.2 ps against the 30 ps margin.

r29's finished top (``top_route_r29``): no net in the closed margins, 48 spare sets, spare reach
24.2 um (passes), share 2.93% (fails). Its whole run (``signoff run``, with ``--record``) failed
``clocks`` and left ``mutants`` open (13 of 20 in control, as before):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 273 s
           fail slew/func/TT: 66.169 ps (at most 60), spare_35_sdfh_1/CLK; 4 of 2305 pins over
   SIGNOFF FAIL vdi_top (not signed off): 27 passed; failed: clocks; open: mutants

and ``make clock-tree LEVEL=vdi_top`` failed at FF (flops' spread 53.7 ps against 47). Setup
read +22.7 ps and hold +1.0 ps (input port ``lane_data[152]`` to an ingress skid register at
FF). Rev B's ECO on r29 passed its spare share rule no better and failed the reach: with the two
sets beside ``u_regs`` and the set nearest ``read_data[2]`` used, ``u_drain/_2364_`` beside
``u_regs`` stood 33.6 um from a full set.

Three causes, each fixed for r30:

* The clock slew: the four spare flops of r29's west channel hung 73 um down the channel from
  their leaf's driver. The leaf also drove one of the tree builder's dummy loads (``clkload*``,
  whose output drives nothing), so ``clock_balance.tcl`` took the leaf for a branch and never
  split it. Dummy loads no longer count (commit ``98f8f8c``); r30's tree split that leaf and its
  offspring five times.
* The fast-corner spread: the front end's south gap holds only two spare sets, and its zone
  hangs on a chain of 14 delay buffers aligned at SS. Such a chain speeds up more at FF than the
  rest of the tree, and its four flops came 13 ps before all others. A clock trim after the
  closing repair (``flow/vdi_top/clock_trim.tcl``, in ``mk/top.mk``) reads the finished top at
  FF alone and swaps delay buffers of the earliest chain from LVT to RVT, which moves no cell
  and no wire, until the spread is 3 ps inside the bar. Measured on r29's database: each swap
  adds 2.4 ps at FF and 7.5 ps at SS; four swaps gave 43.6 ps at FF and 45.3 ps at SS.
* Rev B's reach: the sets beside ``u_regs`` are reserved for Rev B and reach nothing in the
  top's cover, which then places 50 sets (r30). With sets 0, 1 and the third nearest to
  ``u_regs`` removed from r30's trial placement, the worst reach read 23.3 um.

r30's whole run (``top_route_r30``, stopped before its DRC and mutants, since its database
was already superseded) failed ``clocks`` again:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 252 s
           fail slew/func/TT: 63.451 ps (at most 60), u_tracker/epoch_last[3][15]$_DFFE_PP_/CLK; 3 of 2309 pins over

This leaf of the west strip ran 69 um from its driver. A probe on r30's ``4_cts.odb`` (the
split's own test, run alone) would have split it; during the split it also drove a clock gate,
which the gate stage later moves to its own tap, and ``register_loads`` treated any gate on a
leaf as a branch mark. Clock gates no longer keep a leaf's registers from the split (commit
``dc2f5ed``). The FF-only trim of r30 swapped six buffers of the south gap's chain and left that
zone last at SS (spread 61.7 ps); the trim now times both corners in sessions of their own,
takes each buffer's swap delay as timed (5.1 to 10.1 ps at SS, 1.8 to 3.2 ps at FF on r30), and
swaps only buffers over at most 16 flops, since a swap above the west zone, timed at 5 ps on
its earliest flop, moved its latest by 8 ps. On r30's database (pre-trim spreads 53.8 ps at SS
and 57.1 ps at FF) that trim gave 43.7 ps and 45.6 ps, as it had estimated.

r31 (commit ``dc2f5ed``, from the clock tree on r30's placement): the split took nine leaves,
among them the one above, and no leaf's register lies more than 40 um from its driver. Global
routing had no overflow; setup after the repair at global routing +30.4 ps. The closing repair
read the routed block at setup +27.2 ps and hold +12.3 ps, and its second pass at +28.7 ps and
+12.4 ps. But before the trim the flops spread over 72.3 ps at SS and 54.1 ps at FF. The latest
flops at SS were lane 3's lookup registers (``g_lane[3].u_ingress/lk_pixel`` and ``lk_pos``,
behind their clock gate), 16 ps after every other flop. The split had also taken a leaf of the
west strip whose slew read 45.5 ps (the bar was 45), with twelve registers, and that looked like
the cause. The trim, which only delays early flops, swapped two buffers and left 60.2 ps at SS
and 54.1 ps at FF (``make clock-tree LEVEL=vdi_top``; the bar is 47 ps).

A trial r32 (branch and build folder of its own, from r31's placement, not merged) split leaves
for their slew only over 50 ps at the slow corner's estimate. That leaf was no longer split,
but lane 3's lookup registers came last again (565 to 581 ps at SS), and the trim left 62.0 ps
at SS and 54.0 ps at FF (its own estimate; the trial was not measured further). The late group
is therefore the lookup gate's, whose placement in the gate stage was not traced, and not the
split's. The top's clock tree stays open on the project's spread bar (pending list); sign-off's
clock checks pass on r31.

r33: the mended ingress, from synthesis
---------------------------------------

The ingress's late rule changed (RTL freeze record, "Late rule for a lane far ahead of B"), so
the top was built again from synthesis, on a new machine and from an empty build folder. The
partitions were built again from the same commits with their own flows; their whole runs
(``slice_route_r13``, ``frontend_route_r17``) gave SIGNOFF PASS with every figure equal to r12's
and r16's, so the top sits on the same partition layouts as r31.

The top's synthesis grew from 12,173 to 12,980 cells. Three of the four ingress units gained
about 200 cells each (lane 0 none) and the tracker 182, with unchanged RTL of its own. The
first placement (``top_place_r33a``) stopped in global placement::

   [INFO FLW-0970] West strip fence holds 8527 cells, 1173.6 um^2.
   [INFO GPL-0017] Fixed instances area:         1951.154 um^2
   [INFO GPL-0018] Movable instances area:       1315.402 um^2
   [INFO GPL-0019] Utilization:                   103.061 %
   [ERROR GPL-0301] Utilization 103.061 % exceeds 100%.

The strip's rows hold its cells at about 40% (top nets record), but the placer takes 1,951 um^2
of its 3,227 um^2 box as fixed, and its pin-density adjustment adds 12% to the strip's cells.
The top now places without that adjustment (``GLOBAL_PLACEMENT_ARGS``), and the strip read
91.95%. Global routing had no overflow, and the repair after it left setup +21.2 ps and hold
+14.8 ps with no slew or capacitance miss. Detailed routing ended with no marker.

The first closing repair (31 cells) stopped in its incremental detailed route::

   [ERROR DRT-1231] Pin g_lane\[0\].u_ingress/marker_pointer\[15\]$_SDFFE_PN1P_/SI does not have access point

The flop was untouched, 6 um from the nearest changed cell, and ``pin_access`` had found an
access point for that pin (a database written just before the route shows one preferred point
on each of its pins). The top's closing repair now runs through ``flow/vdi_top/closing/eco.tcl``,
which tries the route again after DRT-1231 with the named cell's nets and its neighbours' (57
nets) routed afresh, and at a last try with every signal net routed afresh. The second try
finished, but with 28 markers left (shorts and spacing of M3 wires to the supply straps at
x 12.4 um, on clock nets of lane 0 that the 57 included). The second closing repair (7 cells,
98 nets) routed with those markers in its regions and ended with none, and sign-off's routing
and DRC checks pass on the result. Clock nets should stay out of the retry's set; that change
was not made in this round, because it would have started the closing repair again.

The clock trim swapped four delay buffers of the south gap's chain:

.. code-block:: text

   [INFO FLW-0985] Clock trim: 4 delay buffers swapped to RVT (clock_delay_south_gap_14,
   clock_delay_south_gap_9, clock_delay_south_gap_8, clock_delay_south_gap_13); spread at SS
   53.9 to 49.7 ps, at FF 59.6 to 49.3 ps (estimate), window 44.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r33
   * - Setup at SS (sign-off)
     - +28.7 ps
     - +27.2 ps
   * - Hold (worst corner, sign-off)
     - +12.2 ps
     - +7.5 ps at FF
   * - Clock slew, port skew
     - 38.9, 21.1 ps
     - 35.4, 20.4 ps
   * - IR drop
     - 1.44%
     - 1.44%
   * - Flop spread, ``make clock-tree`` (bar 47 ps)
     - 60.2 ps SS, 54.1 ps FF
     - 49.7 ps SS, 49.1 ps FF
   * - Spares (``make check-spares``)
     - 50 sets, 3.04%, reach 23.8 um
     - 49 sets, 2.91%, reach 24.4 um
   * - Control mutants (bar 14 of 20)
     - 13
     - 13, new draw
   * - Flat timing (``chip_flat``)
     - SS setup +14.0, FF hold +14.2 ps
     - SS setup +14.0, FF hold +7.5 ps

The whole run ``top_route_r33`` (``--record``) ends SIGNOFF OPEN with 28 checks passed and
only the control mutants open. At SS the latest flop is lane 0's late strobe in the west zone
and the earliest a settings-link stage, at FF the earliest a spare flop and the latest a
result-buffer word. The trim only delays early flops, so it found no further swap.

Rev B on r33 (``revb_top_b8``): the patch picked spare set 42 for ``read_data[2]`` (26.4 um
from the flop), the nearest set whose use keeps the reach (24.9 um). Its whole run passes 28
checks (setup +27.2 ps, hold +7.5 ps, equivalence, frozen, DRC, LVS, IR) and fails the control
mutants, 13 of 20 in the new draw (14 of 20 on r31), among them a Rev B arbiter mutant on
u_slice2 that a test of the aging rule on that slice should catch. The layout XOR below M1 is
empty (87,577,171 shapes).
With that miss written into the pending list, a run of the mutants and levels checks alone
(``signoff run signoff/vdi_top_revb.toml --only mutants,levels``) read the same 13 of 20 and
both checks as open. The Rev B bench's aging run was then extended to every slice (Specification,
"Rev B testbench"), and it catches that mutant. The whole run ``revb_top_b9`` on the same
database (``--record``) ends SIGNOFF OPEN on levels alone, with 29 checks passed and the
control mutants at 14 of 20 (13 of 20 by the design bench alone).
