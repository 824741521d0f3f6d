Slice clock tree, routing and sign-off
======================================

The slice is built with ``MERGE_DEPTH`` 16 from the RTL as committed, by ``make`` alone (no
variant), through the clock tree, global and detailed routing to GDS, and then run through
``signoff run`` whole. Figures at the clock tree and at global routing are the flow's own:
slow corner for setup, fast corner for hold, 5% derates, 28 ps and 8 ps uncertainty,
placement or global-route parasitics.

Clock tree
----------

The trial tree of the placement record needed about 1,600 hold buffers. Two settings of the
flow clocked parts of the slice apart there, and both are changed from run r7 on.

* The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6. The
  clock stage now sets the clock wire figures of M5 (``set_wire_rc -clock -layer M5``).
* The tree builder put the four register files on a tree of their own. Their clock pins
  (``rclk``, ``wclk``) now leave the clock net before the tree is built and are hung on the
  nearest free leaf afterwards (``flow/common/clock_prepare.tcl``, ``clock_finish.tcl``).

.. code-block:: text

   [INFO FLW-0941] Took 8 macro clock pins off the clock net.
   [INFO FLW-0943] u_bank0/u_regfile/u_macro/wclk on clknet_4_10__leaf_clk_regs, driver 39.6 um away
   [INFO FLW-0944] tree as built: free leaves 16, arrival min 326.5 median 330.1 max 365.2 ps
   [INFO FLW-0944] tree as built: gated leaves 280, arrival min 314.3 median 326.2 max 341.4 ps
   [INFO RSZ-0046] Found 836 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1719 hold buffers.

With these two changes the 88 clock gates' leaves and the free leaves are clocked within 4 ps
of each other at the median, so no delay is added in front of the gates (``GATE_BALANCE_PS`` is
left unset). The hold buffers did not fall, because they are not caused by the tree. We sorted
the hold endpoints of the tree, before repair and with 12 ps of margin, by kind:

=============================== ========== ===================
Endpoint, launched from         Endpoints  Missing hold, sum
=============================== ========== ===================
Register-file input, register   320        24,442 ps
Data input, port                267        5,716 ps
Scan input, register            203        1,960 ps
Data input, register            44         296 ps
=============================== ========== ===================

The register files ask for 50 ps of hold at every input, so each of their 320 inputs needs
about 76 ps of delay, three to four buffers. That is the kit's model and stays.

Global route
------------

.. code-block:: text

   M2   171173   101503   59.30%   0 / 0 / 0
   M3   233943   123893   52.96%   0 / 0 / 0
   Total 900723  310333   34.45%   0 / 0 / 0
   [INFO RSZ-0094] Found 275 endpoints with setup violations.     (-17.6 ps before repair)
   [INFO RSZ-0046] Found 255 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 261 hold buffers.

Repair ended at +0.9 ps setup and +12.0 ps hold (the margin), with no overflow.

Detailed route and GDS (r7)
---------------------------

The router needed 70 minutes on four threads and ended with no marker. The first passes left
13,314, 10,344 and about 2,900 markers, mostly on M2, where global routing had filled 59% of
the tracks. The final stage wrote the GDS with the register files as empty cells
(``GDS_ALLOW_EMPTY``), and the views were written from ``6_final`` with its extracted
parasitics, one corner a session (``make abstract BLOCK=vdi_slice ABSTRACT_STAGE=final``).
The routed picture (``make image BLOCK=vdi_slice IMAGE_STAGE=6_final``) shows the signal and
clock wires on M4 to M6.

Whole sign-off run on r7
------------------------

``signoff run signoff/vdi_slice.toml --out build/vdi_slice/signoff_full`` ended in
``SIGNOFF FAIL`` with 23 checks passed, drc, lvs, routing, gatesim, equiv, ir (0.70% against
0.75%) and power (38.7 mW) among them.

.. code-block:: text

   fail setup/func/SS: -0.017555 ns, u_bank1/in_slot[23]$_DFF_P_/QN to u_bank1/u_queue/g_entry[3].data[6]$_DFF_P_/D; 27 of 6066 endpoints miss, by 0.1337 ns in all
   fail slew/func/TT: 195.34 ps (at most 60), u_bank0/u_queue/entry_valid[4]$_SDFF_PN0_/CLK; 19 of 2829 pins over
   fail port_skew/func/SS/clk: 0.066747 ns (at most 0.04715), u_bank0/u_queue/entry_valid[4]$_SDFF_PN0_/CLK at 0.3461, mean 0.2793; 7 of 499 port registers over
   fail macros: 1 macros of the RTL are missing from "macros": fakeram_256x64
   fail all: 50 % (at least 85), 15 of 30 caught (3 others proved equivalent)
   error run: runs/signoff.csv has no row for vdi_slice: run once with --record, and commit it

Causes and fixes:

* Setup. The merge queue's insert path (slot compare, match and tail select, ten cells) read
  +0.9 ps after repair at global routing and -17.6 ps at sign-off. Its capture register's
  gated branch is clocked 54 ps before the launch register's (250 and 304 ps). The repairs
  after the tree and after global routing now aim 20 ps over the SDC
  (``BACKEND_SETUP_MARGIN``). Only the floorplan's own repair keeps no margin, because it reads
  ``SETUP_SLACK_MARGIN`` too and belongs to an earlier stage.
* Clock slew and port skew. All 19 slow clock pins sat on the free leaf that the register files
  of banks 0 and 1 had been hung on, 40 um from its driver. Each macro now gets a clock buffer
  of its own beside its pins, driven from the net that feeds the nearest free leaf's driver.
* Hold read +3.0 ps at the fast corner (a register-file address input) after a repair to 12 ps
  over the SDC, which leaves no room for the flat-timing penalty. The repair margin is now
  18 ps.
* ``designs/vdi_slice.json`` named every file of ``rtl/common`` as the slice's RTL, the
  front end's SRAM wrapper among them. It now names the two wrappers that the slice uses, and
  the bench takes the others. ``signoff run --only design`` then passed.
* Mutants and record are not flow matters. The slice's bench in ``designs/vdi_slice.json``
  runs only the workload, and ``runs/signoff.csv`` has no row yet.

============== ======== ========= ========= ========= ======== ========= ======== ========
Run            Setup ps Hold ps   Clock     Port      Router   DRC       IR       Cells
                                  slew ps   skew ps   markers
============== ======== ========= ========= ========= ======== ========= ======== ========
r7 sign-off    -17.6    +3.0      195.3     66.7      0        pass      0.70%    30,821
============== ======== ========= ========= ========= ======== ========= ======== ========

Run r8 (clock tree, routing and GDS again with the fixes above) was in detailed routing when
this record was written, so it has no sign-off figures here. Its clock and global-route stages
gave, in the flow's own figures:

.. code-block:: text

   [INFO FLW-0943] u_bank0/u_regfile/u_macro clocked by clock_macro_0, a sibling of clkbuf_4_10__f_clk_regs 39.7 um away
   [INFO FLW-0944] tree as built: free leaves 16, arrival min 327.0 median 334.6 max 339.8 ps
   [INFO RSZ-0046] Found 2014 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 481 hold buffers.

============== =============== ============== ============ ========== =========
Run            Stage           Setup ps       Hold ps      Overflow   Hold
                                                                      buffers
============== =============== ============== ============ ========== =========
r7             clock tree      +4.6           +10.1        -          1,719
r7             global route    +0.9           +12.0        0          261
r8             clock tree      +20.8          +16.6        -          481
r8             global route    +20.4          +18.0        0          46
============== =============== ============== ============ ========== =========

Clock-tree figures are from ``make report REPORT_STAGE=4_cts`` and global-route figures from
the repair's last line. The hold buffers fell from 1,719 to 481 with the register files' own
clock buffers, the only change to the tree itself (the repair margins changed too). We did not measure the register files' clock
arrival in either run, so the reason is not shown.
The slice's abstract in ``build/vdi_slice/abstract`` is the one from r7 until r8 writes its
own.

Not run or not met
------------------

* Flat timing across the hierarchy was not run.
* The slice's bench ran only the workload in r7, which caught 15 of 30 mutants. The
  partition benches now run all twelve runs of the top's bench.
* The r8 detailed route was stopped at 14:01 UTC in its first optimization pass, before it
  finished, so r8 has no routed database, GDS or sign-off figures, and the results folder
  holds r8's clock-tree and global-route databases beside r7's routed ones.
* The placement-stage buffers' supply pins are now joined in the post-placement hook
  (``global_connect`` at the end of ``scripts/scan_stitch.tcl``); r7 and r8 predate that.

Ports east of the keep-out and the whole run of r10
---------------------------------------------------

The top's first global route put 14,826 overflows in the lanes beside the keep-out, because the
western slices' ports stood over it. From r9 on every port stands on the south edge east of
local x 53 um, which lies 0.96 um east of the keep-out's halo at the top. r9 placed the 297
other ports one M5 track apart between x 55 and 82.7 um. Its detailed route stopped improving
at four markers, all at the south edge between neighbouring ports' pin shapes, and was stopped
after pass 27 (``5_route_drc.rpt-25``)::

    violation type: Short
        srcs: net:drn_data[28] net:drn_data[16]
        bbox = (62.4960, 0.0530) - (62.5200, 0.1790) on Layer M5
    violation type: Metal Spacing
        srcs: net:clk net:drn_data[48]

The register files end 16 um above the south edge, so from r10 on the ports run from x 53 um to
2 um short of the east edge, two M5 tracks apart (``PLACE_PINS_ARGS``). r10 also brings the
spare-cell stage into placement (50 sets, 2.29% of the cell area, two beside ``u_arbiter``), a
setup margin of 30 ps after the tree and after global routing, 10% capacitance and slew margins
at global routing, and the closing repair stage ``eco`` on the routed block.

============== ================ ========= ======== ========== ============
Run            Stage            Setup ps  Hold ps  Overflow   Markers
============== ================ ========= ======== ========== ============
r10            clock tree       +30.1     +18.0    -          -
r10            global route     +30.4     +18.0    0          -
r10            routed, flow     +13.3     +11.1    -          0
r10            sign-off         +13.3     +11.1    -          0
============== ================ ========= ======== ========== ============

The closing repair read the routed block with its own extraction at both corners and found
nothing to repair (``FLW-0962``), so the signed-off database is the routed one. Detailed routing
took 40 min at 8 threads. The whole ``signoff run`` of r10 passed every check except these:

* mutants: 21 of 30 caught (bar 85%) and 10 of 20 in control logic (bar 70%);
* the three pending rows of r7 (setup, clock slew, port skew), under which nothing failed any
  more, so they were removed;
* record, since ``runs/signoff.csv`` has no slice row yet.

Its figures: setup +13.3 ps (func, SS), hold +11.1 ps (FF), clock slew 17.5 ps, port skew
24.4 ps, clock skew 45.8 ps, IR drop 0.70% (limit 0.75%), 39.3 mW, 31,889 placed cells,
4,288 um2 of cells, utilization 69.6% after the tree, hold repair and spares (53.4% at
placement), DRC and LVS clean, 0 router markers.

Mutants of the slice's draw
---------------------------

The slice's draw is judged through the top-level bench. In the r10 run it caught 21 of 30 and
10 of 20 in control logic. The ``fence`` run now also sends, into every bank, bundle pairs into
an empty queue, drain reads swept over a gap of 7 to 10 cycles across a four-bundle burst that
repeats slots at entries 0, 1, 5, 6 and 7, and one more word for the slot waiting at entry 10.
Every check is the drained count. ``signoff run --only bench,mutants`` then caught 26 of 30
(86.7%) and 14 of 20 (70%), with survivors 106, 16, 20, 30, 104, 116 and 111 caught; the top's
and the front end's draws kept their figures (26 of 30 and 13 of 20, 26 of 30 and 20 of 20).

The ten survivors left act only on merge-queue entries that no legal input reaches (entries 11
to 15 as input, 14 and 15 as valid entries), on coalescing into the head, which costs a queue
entry and stall timing that the interface leaves free, and on the reset of ``drn_valid``, whose
beats the drain controller never takes during the clear. The pass is thin: mutants 21 and 32
were proved equivalent in that run and replaced, while in r10 their proofs did not finish and
they counted as survivors. Without those proofs the draw would be 24 of 30 (80%). The drain-read
stimulus follows the pipeline's latency.

The second whole run of r10 (with ``--record``) gave SIGNOFF PASS with the bench that also
repeats a slot at entry 9. A later ``--only bench,mutants`` run of the same files on a loaded
machine (load 13 to 15) caught 25 of 30: the equivalence proof of mutant 21 stopped early and
counted as a survivor, where it had finished in 17 s before. The slice's mutant bar therefore
holds only while the proofs of mutants 21 and 32 finish.

A rerun of the closing-repair stage (its Makefile input had changed) rewrote the slice's
``eco`` database with nothing to repair, and a third whole run of it gave SIGNOFF PASS again
(28 checks, the record among them).
