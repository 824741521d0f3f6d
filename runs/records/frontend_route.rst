Front-end pins, clock tree, routing and sign-off
================================================

The front end is taken from placement through the clock tree, global and detailed routing to
GDS, and then run through ``signoff run`` whole. Figures at the clock tree and at global routing
are the flow's own: slow corner for setup, fast corner for hold, 5% derates, 28 ps and 8 ps
uncertainty, placement or global-route parasitics.

Increment pins beside the band
------------------------------

The top's first global route overflowed by 18,052, nearly all of it between the front end's east
edge and the keep-out, because all 647 increment and register-access pins left the front end
within 32 um of the middle of its height, level with the keep-out, and every net had to turn
north or south in the gap before the band's lanes. The increments of the north slices
(``inc0_``, ``inc2_``) now leave level with the north lane and above it, and those of the south
slices (``inc1_``, ``inc3_``) level with the south lane and below it. Three arrangements were
routed globally:

============ =========================== ====================== =============================
Run          North / south increments    Register access pins   Global route
============ =========================== ====================== =============================
r9           +22 to +52 / -52 to -22 um  +52 to +62 um          about 150 overflow, stopped
r10          +22 to +62 / -62 to -22 um  +62 to +74 um          30 to 100 overflow, stopped
r11          +22 to +62 / -62 to -22 um  -10 to +10 um          0 overflow
============ =========================== ====================== =============================

Distances are from the middle of the height (104.22 um). In r9 and r10 the overflow lay in a row
of gcells at y 123 to 128 um, right at the lower edge of SRAM bank 1 (y 123.9 um), across the
18 um strip east of the SRAM stack. The SRAMs block M2 to M4, so every wire from the logic
between the SRAM pairs to a pin above the band's middle 40 um must climb that strip on M3 or
M5. In r9 and r10 the global router ran its extra rounds and dropped the clock trunks'
non-default rules one by one without reaching zero, so both runs were stopped. With the 79
register-access pins moved level with the keep-out, out of the strips, r11 routed with no
overflow:

.. code-block:: text

   M3   155934   103612   66.45%   0 / 0 / 0
   M5   144050    55564   38.57%   0 / 0 / 0
   Total 639663  225634   35.27%   0 / 0 / 0

The register-access nets now leave level with the keep-out and must turn in the gap at the top,
but they are 79 nets instead of 647, and they are timed on the 5 ns register port.

Clock tree
----------

The clock stage sets the clock wire figures of M5 in place of the platform's 51 ohm/um, and
the SRAM clock pins leave the clock net before the tree and are hung on the nearest free
leaf after it (``flow/common/clock_prepare.tcl``, ``clock_finish.tcl``). On the placement of
the old pin arrangement this alone halved the hold buffers of the trial tree (1,512 to 769).

The 63 clock gates' leaves then came out 35 ps earlier than the free leaves at the median
(293.0 against 328.1 ps at the slow corner). We tried balancing them by putting buffers in
front of each early gate's clock pin until its leaves' mean was within half a buffer of the
free median (56 buffers). The leaves then agreed within 4 ps, but hold repair needed more
buffers, not fewer:

=============================== ======== ========= ============= =============
Tree on the old pins            Gated    Free      Hold          Hold buffers
                                median   median    endpoints
=============================== ======== ========= ============= =============
As built                        293.0    328.1     986           769
Gates balanced (56 buffers)     324.6    328.1     994           1,780
=============================== ======== ========= ============= =============

Sorted by kind before repair, the balanced tree's misses were mostly inputs behind ports
(286 endpoints, 10,688 ps missing in sum) and SRAM inputs (172 endpoints, 9,166 ps). The
as-built tree was not sorted so, and our reading, that early gated leaves kept the input
registers behind the ports (whose minimum delay is 0 from the mean arrival) clear of hold, was
not checked path by path. The balancing stays in ``clock_finish.tcl`` behind
``GATE_BALANCE_PS``, which is not set for either partition.

Clock tree and global route on r11
----------------------------------

Its tree left the gated leaves 18 ps
before the free ones at the median (299.5 against 317.8 ps), and hold repair inserted 1,668
buffers at the tree and 162 after global routing. Repair ended at +2.0 ps setup and +12.0 ps
hold (the margin) after global routing.

Detailed route on r11
---------------------

The router reached 2 markers after four passes and kept them through more than 30 further
passes, so the run was stopped before it ended:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:bank_read\[0\] inst:g_bank\[1\].u_bank/u_ram/u_macro
     bbox = (17.1280, 165.8880) - (17.1520, 165.9360) on Layer M4
   violation type: Metal Spacing
     srcs: net:bank_read\[128\] inst:g_bank\[3\].u_bank/u_ram/u_macro
     bbox = (17.1280, 42.5760) - (17.1520, 42.6240) on Layer M4

Both lie where the SRAMs of a pair abut. The wire reaches a pin at the lower edge of the upper
SRAM and cannot keep its M4 spacing from the lower SRAM's obstruction. The SRAMs of a pair now
stand 0.192 um apart (``flow/vdi_frontend/macros.tcl``), which changes the floorplan.

Run r12
-------

Run r12 carries the changes that the slice's first sign-off run asked for as well: a clock
buffer of its own for each SRAM instead of its clock pin on a leaf, setup repaired to 20 ps
over the SDC after the tree and after global routing, and hold to 18 ps. It was in detailed
routing when this record was written, so it has no sign-off figures here. The flow's own
figures so far:

============== =============== ============== ============ ========== =========
Run            Stage           Setup ps       Hold ps      Overflow   Hold
                                                                      buffers
============== =============== ============== ============ ========== =========
r11            place           +27.7          -8.5         -          -
r11            clock tree      +7.5           +8.2         -          1,668
r11            global route    +2.0           +12.0        0          162
r12            place           +46.1          -8.6         -          -
r12            clock tree      +18.0          +17.4        -          2,401
r12            global route    +20.5          +18.0        0          1
============== =============== ============== ============ ========== =========

Placement and clock-tree figures are from ``make report``, global-route figures from the
repair's last line. The stronger hold margin costs the front end about 700 more buffers at the
tree, and utilization after the tree is 58.3% against 48.1% placed.

Not run or not met
------------------

* The front end has had no detailed route to the end and no sign-off run yet. The r12
  detailed route was stopped at 14:01 UTC in its first optimization pass (4,595 router
  markers at 60% of the pass), before it finished.
* Its abstract in ``build/vdi_frontend/abstract`` is the old one from placement r8, with the
  old pins, until r12 writes its own.
* The register-access pins now leave level with the keep-out, which the top must route around.

First whole run (r13) and the closing repair (r14)
--------------------------------------------------

r13 took the front end from placement to GDS with the spare-cell stage in placement (28 sets,
2.28% of the cell area). Detailed routing took 58 min at 4 threads and ended with no marker.
Its whole ``signoff run`` failed, for three causes:

* Each spare set's tie net had the tie cell's own name (``spare_0_tie``), which the netlist
  readers refuse, so every check that reads the netlist stopped::

      ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already
      created

  and the extraction lost the 28 tie nets (parasitics). The tie nets are now named
  ``spare_N_low``.
* Setup missed by 3.8 ps on one endpoint, ``g_bank[0].u_bank/u_ram/u_macro/rd_out[42]`` to
  ``g_bank[0].u_bank/label_any``, although global routing had left +22.7 ps. The flow's own
  extraction of the routed block read the same -3.8 ps.
* One pin was over its capacitance limit (``_0767_/Y``, 23.48 fF against 23.04 fF), which the
  flow had passed.

Everything else passed, among it DRC, LVS, routing, bench (through the top), coverage, mutants,
clocks and SDC. From r14 on the repairs after the tree and after global routing aim 30 ps over
the SDC with 10% capacitance and slew margins, and the closing repair stage ``eco`` repairs the
routed block with its own extraction, since that reads as sign-off does.

============== ================ ========= ======== ========== ============
Run            Stage            Setup ps  Hold ps  Overflow   Markers
============== ================ ========= ======== ========== ============
r13            global route     +22.7     +18.0    0          -
r13            sign-off         -3.8      +13.1    -          0
r14            clock tree       +30.5     +18.0    -          -
r14            global route     +30.0     +18.0    0          -
r14            routed, flow     -6.0      +15.0    -          0
============== ================ ========= ======== ========== ============

The routed r14 block lost 36 ps of setup against global routing, again on a path from an SRAM
output. The closing repair of r14 inserted 3 buffers for two slew and one capacitance miss and
resized four cells for the two setup misses; 7 cells changed, 70 beside them, and 203 nets were
routed again.

The repaired block's whole run failed setup by 8.1 ps on two endpoints, again from an SRAM
output (``rd_out[12]`` to ``label_set[0]``), and VSS drop by 0.779% against 0.75% beside the
SRAM stack. Everything else passed, among it hold (+15.6 ps), clock slew (35.0 ps), port skew
(39.8 ps), DRC, LVS, gate simulation, equivalence and mutants (86.7%, 100% in control). The
finished block has 18,113 placed cells and 2,571 um2 of cells, 75.7% of the free core against
48.1% at placement, and the spare sets hold 1.25% of the cell area (``make check-spares``).

============== ================ ========= ======== ========== ============
Run            Stage            Setup ps  Hold ps  Overflow   Markers
============== ================ ========= ======== ========== ============
r14            closing repair   -8.1      +15.6    -          0
               (sign-off)
============== ================ ========= ======== ========== ============

The closing repair's own figure after the repair (+30.3 ps) used placement estimates for the 203
nets routed again, so it did not show the loss. The setup miss and the drop stay open in
``signoff/pending``.

Setup on the SRAM read paths (before r15)
-----------------------------------------

The front end's r14 missed setup at sign-off by 8.1 ps on two endpoints, from
``g_bank[0].u_bank/u_ram/u_macro/rd_out[12]`` to ``g_bank[0].u_bank/label_set[0]`` and
``label_any``. The read data passes the code select (a 16:1 mux of 4-bit fields, then the
``held`` mux) and the region-table select (a 16:1 mux of ``label_mask``) into the label
registers. The SRAM timing view is typical only and carries a 10% derate, so every figure on
these paths is an estimate. Repairing with more margin had been tried three times and each
routed result lost 26 to 36 ps against global routing.

Clock skew on the read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off report of r14 (``timing/func/SS/setup.rpt``) shows that the path starts 86 ps
later than it ends:

.. code-block:: text

   0.2421 ^ clkbuf_1_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
   0.3342 ^ clock_macro_0/Y (BUFx24_ASAP7_75t_L)
   0.3374 ^ g_bank[0].u_bank/u_ram/u_macro/clk (fakeram_256x64)
   ...
   1.1878 ^ clkbuf_1_0__f_g_bank[0].u_bank/label_clk/Y (BUFx24_ASAP7_75t_L)
   1.1937 ^ g_bank[0].u_bank/label_set[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0081   slack (VIOLATED)

The label registers sit on the branch of ``u_label_gate``, which the tree clocks at about
251 ps, while each SRAM hangs beside its nearest free leaf, behind the four delay buffers that
the tree builder put in front of the register tree, at 337 ps. The SRAM inputs have plenty of
setup in the same database (worst 116.9 ps, ``rst_n`` to ``g_bank[0]...we_in``), so the read can
be launched earlier.

The front end now has its own copy of the clock-tree finishing script
(``flow/vdi_frontend/clock_finish.tcl``). It hangs each SRAM's clock buffer ``SRAM_CLOCK_LIFT``
stages above the free leaf that it would have joined before, and ``backend.mk`` sets two
stages. The copy leaves out the gate balancing behind ``GATE_BALANCE_PS``, which the front end
never set. The slice keeps the shared script.

Trials at the clock tree and global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every trial started from the r14 placement (``base/3_place.odb``) and ran the ORFS stages
``do-cts do-grt`` in ``build/h_fesetup``, except the last column, which took the two-stage
tree and ran ``do-grt`` only. The control run, with the shared script, reproduced
r14's own global-route figures exactly (worst +26.2 ps, +30.0 ps through the SRAM outputs). The
figures below come from a separate OpenSTA run on each ``5_1_grt.odb`` with global-route
parasitics, slow corner for setup. Hold buffers are those of the repair at the tree, read from
its ``final`` line.

===================================== ========= =========== =========== ============
Figure                                Control   One stage   Two stages  Two stages,
                                                                        scaled RC
===================================== ========= =========== =========== ============
SRAM clock arrival, ps                311-353   267-317     239-280     241-280
Worst setup through SRAM outputs, ps  +30.0     +31.2       +47.7       +67.8
Worst setup from ``data_entry``, ps   +26.2     +46.3       +31.4       +65.6
Worst setup at SRAM inputs, ps        +123.1    +94.3       +40.6       +66.9
Worst hold at SRAM inputs, ps         +18.1     +18.0       +17.8       +15.6
Hold buffers at the tree              2,350     1,979       1,291       1,291
Hold buffers after global routing     238       171         169         212
Cells after global routing            18,110    17,903      17,696      17,748
Cell area after global routing, um2   2,570.4   2,554.6     2,539.6     2,543.9
Global-route wire length, um          164,109   161,893     159,654     159,644
===================================== ========= =========== =========== ============

The last column is described under the wire figures below. Its figures are read with the
platform's layer figures, like the others, so that they compare. Every run routed globally
without overflow.

With two stages the SRAM read paths are no longer the repair's worst paths, and the
18 ps over the margin covers routing losses of up to about 48 ps before the paths fail at
sign-off, against the 26 to 36 ps seen so far. The SRAM inputs give up 83 ps of setup and keep
40.6 ps at global routing, worst from the ``rst_n`` port. Hold at the SRAM inputs (50 ps in the
model) was repaired to the margin in every trial, and the earlier SRAM clock takes about 1,060
hold buffers away at the tree. The repair at the tree ended at +30.8 ps setup and +18.0 ps hold.
Runs from the configuration as it now stands, without settings on the command line
(``build/h_fesetup/final`` for the tree, ``final_grt`` for global routing), gave the figures of
the two-stage trial at the tree and those of the last column at global routing.

Why routing loses time on these paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared the worst path (``rd_out[12]`` to ``label_any``) in r14's routed database with its
SPEF against the same path in its global-route database with global-route parasitics. The
slack went from +33.1 to -6.0 ps. The clocks account for only 2 ps of it. The data path grew by
34 ps, almost all on three long nets and the gates that they drive:

======================================= ============ ========== ===========
Stage                                   Global route Routed     Difference
======================================= ============ ========== ===========
Wire ``place2246/Y`` to ``_2020_/C``    39.3 ps      52.3 ps    +13.0 ps
``_2020_`` (OR3, slew 143 / 180 ps)     60.6 ps      65.4 ps    +4.8 ps
Wire ``place2205/Y`` (fanout 47)        33.5 ps      39.6 ps    +6.1 ps
``_2672_`` (OR4, 5.2 / 7.2 fF)          68.8 ps      76.1 ps    +7.3 ps
Library setup time                      20.7 ps      24.1 ps    +3.4 ps
======================================= ============ ========== ===========

Over the 195 nets on the 40 worst paths through the SRAM outputs, the detailed routes are 12%
shorter than their global routes (3,060 against 3,465 um) and use the same layers, mostly M5
and M3, so the loss is no detour. On the 72 nets over 2 fF the extraction reads 18% more
resistance and 8% more wire capacitance than the global-route estimate. One net that runs
91.6 um on M5 (``g_bank[1].u_bank/net2235``) reads 19.6 fF against 15.7 fF. The platform's layer
figures therefore underestimate the routed RC of long nets in this block by about a quarter,
and the repair after global routing does not see it.

Wire figures at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end's step before global routing (``flow/vdi_frontend/route_rc.tcl``) now runs the
shared margin setting and then raises the platform's M2 to M6 figures by these factors (18%
resistance, 8% capacitance) for the rest of the stage, so that the repair after global
routing works on the routed delay. Read with the raised figures, the r14 global-route
database gives +2.4 ps on ``rd_out[12]`` to ``label_any``, against -6.0 ps routed and -8.1 ps
at sign-off, so the raised estimate covers about 31 of the 39 ps. The factors were taken from
these same nets, so this is no independent check.

Read with the raised figures, the two-stage trial without the change would leave
+18.8 ps through the SRAM outputs, +20.9 ps at the SRAM inputs and +5.6 ps from
``data_entry`` to ``label_any``, the select side of the same muxes, which the clock change does
not help. With the change (the last column of the table) the repair at global routing ended at
+30.0 ps setup and +18.0 ps hold, and the raised estimate reads +30.0 ps worst, +41.4 ps through
the SRAM outputs, +42.7 ps from ``data_entry`` and +49.5 ps at the SRAM inputs. It cost 52 cells
and 4.3 um2 and 43 more hold buffers. Hold at the SRAM inputs read with the platform's figures
is +15.6 ps, 2.4 ps under the margin.

RTL change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register was added on the read data. The clock change gives the paths more time than the
routing has so far taken from them.

Not run or not met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No trial was routed in detail or taken through ``signoff run``. The sign-off slack of the
  read paths with either change is not known.
* The raised wire figures rest on 72 nets of one routed database. Other nets of the block
  may be estimated too high, which costs repair area, or still too low.
* Hold at the SRAM inputs was read at global routing only, at both corners in one OpenSTA run.
  The fast-corner figure after detailed routing is not known.
* The SRAM clock buffers now take their clock from a net higher in the tree, over a longer
  wire. At global routing (slow corner, estimate) the slew at their inputs went from 50.5 to
  119.7 ps in the control run to 57.2 to 126.3 ps, while the SRAM clock pins stay at 22 to 25 ps.
  The same inputs read 122.5 ps at the slow corner in r14's sign-off, which passed its clock
  slew check at the typical corner. Clock slew and port-register skew at sign-off were not
  measured with the change.
* The number of stages is a count in the tree of this placement. A different tree can give a
  different arrival, so the figures ``FLW-0946`` prints after the tree should be checked
  against the label registers' branches in the next run.
