Spare share and placement
=========================

The spare stage placed 2.29% (slice) and 2.28% (front end) of the cell area, and the spare
check then read 1.37% and 1.25% on the finished databases of slice_route_r10 and
frontend_route_r14. We read the databases of every stage of those runs and of top_route_r13
and counted the area by kind of cell.

Cause
-----

The spares were not touched. All 650 spare instances of the slice are in ``3_place``,
``4_cts``, ``5_route``, ``6_final`` and the closing repair with their masters unchanged, and
the 550 gates and ties kept dont_touch. The front end (364 instances) and the top (754) are
the same. The check, however, counted the router's fill in the cell area:

.. code-block:: text

   SPARES area 87.5 um2 of 6377.6 um2
   FAIL spare share 1.37% of the cell area (bounds 1.8% to 2.5%)

Of the slice's 6,377.6 um^2, 2,061.8 um^2 are 28,890 fill cells (CORE_SPACER) added in
``5_3_fillcell``. Without fill the slice grew from 3,724.5 um^2 at the resized placement
(taps included, no spares) to 4,315.8 um^2 finished, spares included. The tree added
230.9 um^2, hold repair 197.1 um^2 and the sizing of the repairs after the tree 71.4 um^2, and
routing added 4.4 um^2. The growth of the other cells
is 1.136, not the 70% given in the open item, and the spare stage had assumed 1.1.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Spares, um^2
     - Fill, um^2
     - Cells with fill, um^2
     - Cells without fill, um^2
     - Share counted with fill
     - Share without fill
   * - ``vdi_slice`` (slice_route_r10)
     - 87.5
     - 2,061.8
     - 6,377.6
     - 4,315.8
     - 1.37%
     - 2.03%
   * - ``vdi_frontend`` (frontend_route_r14)
     - 49.0
     - 1,310.8
     - 3,928.4
     - 2,617.6
     - 1.25%
     - 1.87%
   * - ``vdi_top`` (top_route_r13)
     - 101.5
     - 12,959.0
     - 15,791.0
     - 2,832.0
     - 0.64%
     - 3.58%

Fix
---

* The check counts the cell area as the utilization does (logic, buffers, taps, end caps and
  spares, without fill) and prints the fill that it leaves out.
* The spare stage sizes the sets for the finished block. It takes the cell area at the resized
  placement, multiplies the part without taps by the growth measured in the runs above
  (1.15, 1.25 and 1.35 after rounding up), and aims at 2.1% of the result.
* The uniform grid is replaced by a cover. Sets are added greedily where they reach the most
  logic not yet within the planned 22 um, sets that add nothing are dropped, and the share is
  then made up at the logic farthest from a set. The sets stand in three rows instead of two,
  which brings their members 0.6 um closer together and saved two sets at the top.
* The two sets beside ``u_arbiter`` and ``u_regs`` are placed first, as before.
* ``make check-spares`` reads the closing repair's ``6_final.odb`` unless SPARES_DB names
  another database. The planted bad cases start from the finished slice and gained a fourth
  case, in which every second set is removed.

Results
-------

The finished databases were checked with the new count (``openroad -threads 1 -no_init
-no_splash -exit scripts/check_spares.tcl`` with CHECK_DB and CHECK_ANCHORS, the command of
``make check-spares``):

.. code-block:: text

   SPARES area 87.5 um2 of 4315.8 um2 of cells, 2061.8 um2 of fill left out
   PASS spare share 2.03% of the cell area (bounds 1.8% to 2.5%)
   SPARES PASS                                            (slice_route_r10)
   PASS spare share 1.87% of the cell area (bounds 1.8% to 2.5%)
   SPARES PASS                                            (frontend_route_r14)
   FAIL spare share 3.58% of the cell area (bounds 1.8% to 2.5%)
   SPARES FAIL 1 misses                                   (top_route_r13)

The new stage was run on copies of the resized placements of the same runs (run spares_t1):

.. code-block:: text

   [INFO FLW-0931] Cell area 3696.9 um2 and taps 27.6 um2: 53 sets for 2.1% at a growth of 1.15, 18 for the reach.
   [INFO FLW-0927] Placed 53 spare sets (2 beside u_arbiter, 16 for the reach, 35 for the share): 92.7 um2, 2.43% of the cell area now and 2.12% at a growth of 1.15, planned reach 13.6 um.
   [INFO FLW-0931] Cell area 1890.5 um2 and taps 204.9 um2: 34 sets for 2.1% at a growth of 1.35, 37 for the reach.
   [INFO FLW-0927] Placed 37 spare sets (2 beside u_regs, 35 for the reach, 0 for the share): 64.7 um2, 3.00% of the cell area now and 2.29% at a growth of 1.35, planned reach 21.4 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Sets before
     - Sets in spares_t1
     - Share finished before (new count)
     - Share at placement in spares_t1
     - Expected finished share
     - Worst reach in spares_t1, um
   * - ``vdi_slice``
     - 50
     - 53
     - 2.03%
     - 2.43%
     - 2.12%
     - 13.8
   * - ``vdi_frontend``
     - 28
     - 33
     - 1.87%
     - 2.68%
     - 2.16%
     - 15.5
   * - ``vdi_top``
     - 58
     - 37
     - 3.58%
     - 3.00%
     - 2.29%
     - 21.0

The worst reach is the check's figure on the trial databases after legalization. Every other
rule of the check passed on all three trial databases. Their share is judged against the band
only on a finished database, so the check fails the front end's and the top's trial
databases on the share (2.68% and 3.00%), as it must.

The four planted faults were rejected on the finished slice and on the slice's trial database:

.. code-block:: text

   FAIL 1 sets within 10.0 um of u_arbiter at (45.2, 52.5) (spare_1)
   FAIL every cell within 25.0 um of a full set (worst 36.9 um)
   FAIL spare flops on the ungated clk tree, 1 of 100 elsewhere (spare_49_sdfh_0 (ICGx1_ASAP7_75t_R u_bank0/u_input_gate/u_icg))
   FAIL spare share 1.06% of the cell area (bounds 1.8% to 2.5%)

The slice was then taken through ORFS detailed placement and the clock tree with the new stage
(``do-3_5_place_dp do-3_place do-4_1_cts do-4_cts`` in build/h_spares/orfs_slice, seeded with
slice_route_r10's ``3_4_place_resized.odb`` and SDC). The tree builder took the 106 spare
flops as sinks, every spare instance kept its master, and the repair after the tree ended as
in slice_route_r10:

.. code-block:: text

       final |       0 |      64 |        0 |      0 |     0 |    +0.0% |   30.158 |        0.0 |        0.0 |      0 | drn_valid
       final |       0 |     735 |            0 |    +5.1% |  18.003 |   0.000 | u_bank0/u_queue/g_entry[11].data[8]$_DFF_P_/SI
   SPARES area 92.7 um2 of 4313.7 um2 of cells, 0.0 um2 of fill left out
   PASS spare share 2.15% of the cell area (bounds 1.8% to 2.5%)
   SPARES worst reach 15.1 um at _1077_ (66.3, 6.3) over 31198 cells, taps and fill left out
   SPARES PASS

slice_route_r10 read 30.066 ps and 18.002 ps at the same point, with 836 hold buffers.

Open
----

* The expected finished shares rest on the growth of the last runs. The slice's RTL changes
  before the next run, and the top's growth comes from a run that misses setup by 1 ns. A top
  that closes timing grows less, and its share rises above 2.29%.
* Only the slice has been through placement and the clock tree with the new sets. The front
  end and the top were tried with the stage alone, and no level has been routed with them, so
  no finished database with the new sets was checked.
* The greedy cover is not shown to be the smallest. At the top the reach sets the count.
* Spare flops are not dont_touch, so a repair could resize one, and the check counts a
  resized flop as a member of a full set. None was resized in the runs above.

The top's sets (r29 to r31)
---------------------------

r28's finished top read a share of 2.69% (45 sets) and a reach of 82.4 um. The four worst cells
were repeaters of nets that ran along the die's margin (top route record, r29), and the fifth a
hold buffer in the gap between the north slices, 26.6 um from a set, where the placed logic had
left a hole. A greedy cover of r28's finished logic (a scratch script, not committed), with
several random tie-breaks, needed 45 to 46 sets at the planned reach of the shared stage and 41
only with 1.5 um less in hand; 2.5% of r28's 2,924 um^2 allows 41 sets. The top therefore
cannot meet both rules on this floorplan, and the reach, which the requirements state as a
bound, comes first.

The top got its own copy of the stage (``flow/vdi_top/spares.tcl``; Specification, "The top's
sets"): the narrow channels' rows count as logic points, 2 um are kept in hand instead of 3, and
from r30 the two sets beside ``u_regs`` reach nothing in the cover, since Rev B uses them.

.. list-table::
   :header-rows: 1

   * - Run
     - Sets
     - Share (finished)
     - Worst reach, Rev A
     - Worst reach, Rev B (sets 0, 1 and one near ``read_data[2]`` used)
   * - r28 (shared stage)
     - 45
     - 2.69%
     - 82.4 um (``wire6299``, a detoured net)
     - 82.4 um
   * - r29 (channels, 2 um in hand)
     - 48
     - 2.93%
     - 24.2 um (``hold3878``, west strip)
     - 33.6 um beside ``u_regs``
   * - r30 (sets beside ``u_regs`` reserved)
     - 50
     - 3.04%
     - 23.8 um (``hold4374``, west strip)
     - 28.2 um at a band repeater, with the set nearest ``read_data[2]`` used
   * - r31 (r30's placement, tree and closing repair again)
     - 50
     - 3.04%
     - 23.8 um (``hold5903``, west strip)
     - 24.4 um (``u_drain/band_repeater1802``), with set 23 used for ``read_data[2]``

Rev B's top now takes the set for ``read_data[2]`` as the nearest of the six sets nearest the
flop whose use keeps every cell within 25 um of a full set (``flow/revb/vdi_top.tcl``). On r30's
database the nearest set (16.4 um from the flop) left 28.2 um and the next (set 23, 22.5 um)
24.4 um. Figures from ``make check-spares`` on r29, r30 and r31's finished databases and on Rev
B's ECO of r30 and r31. The share stays above its band at the top (pending list).
