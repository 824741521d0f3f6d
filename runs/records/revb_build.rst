Rev B built on the finished Rev A databases
===========================================

Rev B was made with ``make revb-eco-vdi_top`` in the flow's own folders, on Rev A's finished
slice (slice_route_r11) and top (top_route_r18). The slice's patch is the registered decision
of the trial record (revb_slice_t2 to revb_slice_t4), and the top's is the late-event bit.

Slice
-----

The first build ran the new pin-swap step with only ``-sequence swap`` and a 50 ps margin. Its
whole run passed setup but failed the frozen check, because the repair's last phase had also
swapped the threshold voltage of 280 cells, which changes the implant layers under M1::

   [INFO RSZ-0051] Resized 280 instances: 0 up, 0 up match, 0 down, 280 VT
   fail base_layers: 560 changes: _1052_ (AND3x1_ASAP7_75t_R gone from 74.196 2.16 R0), ...

The step now turns every other repair move off and fails when any cell changed. The second
build swapped the inputs of 50 gates (100 pins) and routed 388 and more nets again with no
router marker. Its whole run (``signoff run signoff/vdi_slice_revb.toml --record``):

=================================== ================== ==================
Figure                              Rev A (r11)        Rev B
=================================== ================== ==================
Setup func SS                       +22.7 ps           +1.2 ps
Hold                                +14.4 ps           +14.4 ps
frozen, equiv, DRC, LVS, IR         (n/a), pass        pass
XOR under M1 (``make revb-xor``)                       no difference, 4,477,392 shapes
Spares (``make check-spares``)      2.15%, 14.6 um     39 used in 11 sets, 2.04% left,
                                                       reach 21.0 um
Mutants, all / control              28 / 18 of 30 / 20 25 / 16 of 30 / 20
=================================== ================== ==================

The run fails on the mutants over all modules (25 of 30 against 26). Five survivors lie in the
merge queue's logic for entries that no input can meet, the same class as the top's (top
mutants record). It also reported an error on the goal ``bench_drain_delay_max``: sign-off
takes its bench figures from the design's own bench only, so the figure that the Rev B bench
prints was never measured. The goal was taken out, because ``test=aging`` fails on any other
delay by itself.

Top
---

The first whole run of Rev B's top missed setup by 129.9 ps on one endpoint, ``read_data[2]``,
whose next value the patch ORs with the late-event bit. The flop stands 70 um east of the
register block's other cells, and the inverter and OAI22 came from the sets beside ``u_regs``,
so the next value crossed the 70 um twice. They now come from the set nearest the flop (set 40),
which gave +46.2 ps, but the decoded STATUS write then reached that set from a NAND2x1 with
323.2 ps of slew against 320 ps::

   fail slew/func/SS: 1 pins over; worst spare_40_oai22_0/A1 0.3232 ns (at most 0.32)

A spare buffer beside ``u_regs`` now drives that wire. The third build's figures are below.
The second spare buffer beside ``u_regs`` then took the other input of the same OAI22, which had
323.9 ps of slew in the third build. The fourth build's whole run passes 29 checks and fails
only the levels check, because Rev B's slice fails its mutants, and the record (first run
without ``--record``)::

   PASS  slack        30 of 30 items passed, 42 s
   PASS  electrical   13 of 13 items passed, 42 s
   PASS  frozen       5 of 5 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 1120 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail vdi_slice: build/signoff/vdi_slice_revb/report.json says FAIL

=================================== ================== ==================
Figure                              Rev A (r18)        Rev B
=================================== ================== ==================
Setup func SS                       +16.3 ps           +16.3 ps
Hold                                +7.5 ps (FF)       +7.5 ps (FF)
``read_data[2]``, setup at SS       +116.7 ps          first build -129.9 ps
Mutants, all / control              28 / 13 of 30 / 20 27 / 14 of 30 / 20
XOR under M1 (``make revb-xor``)                       no difference, 86,642,456 shapes
Spares (``make check-spares``)      3.15%, 22.5 um     16 used in 3 sets, 3.09% left,
                                                       31.8 um beside ``u_regs`` (fails)
=================================== ================== ==================

The top's GDS holds one shape on 31/0, the keep-out's placement blockage, which the kit's map
does not name. The XOR stopped on it at first; it now compares such a layer as well and fails
on any difference there. ``make revb-xor-bad`` still rejects the moved spare cell, and the
slice's XOR still passes.

Not run or not met
------------------

* Rev B's slice fails its mutants over all modules (25 of 30 against 26), and so Rev B's top
  fails its levels check. Neither revision of the top is signed off.
* Rev B's top uses the two sets beside ``u_regs``, so the register block's cells are 31.8 um
  from the nearest unused full set after Rev B.
* Flat timing was not run on Rev B. Rev B changes no path between the levels.

Rev B on r27
------------

Every level of Rev A was built again (r27: partition load record, top route record "r27"), and
the same ECO stages were run on the new finished databases with ``make revb-abstract-vdi_slice``
(patched RTL, Rev B synthesis, the slice's ECO and its views) and ``make revb-synth-vdi_top
revb-patch-vdi_top``. The slice's patch drew on spare sets 0 and 1 beside ``u_arbiter`` and on
sets 35, 2, 46, 18 and 4 for the banks (39 spare cells, 84 pin swaps within 50 ps of the clock);
the top's on sets 0 and 1 beside ``u_regs`` and set 3 beside ``read_data[2]`` (16 spare cells).
The Rev B lint (``make revb-rtl``) now waives Verilator's PROCASSINIT, which flags the merge
queue's simulation-only reset flag of the corrected assertion (RTL freeze record).

=================================== ========================== ========================
Figure                              Slice (``revb_slice_b3``)  Top (``revb_top_b5``)
=================================== ========================== ========================
Whole run                           OPEN: 28 pass, mutants     OPEN: 29 pass, levels
Setup func SS                       +13.9 ps                   +28.3 ps
Hold                                +15.3 ps                   +12.9 ps (FF)
Mutants, all / control              25 / 16 of 30 / 20         27 / 14 of 30 / 20
Frozen (placement, base layers,     0 changes                  0 changes
pins, ports, outline)
XOR under M1 (``make revb-xor``)    no difference,             no difference,
                                    4,526,957 shapes           87,485,011 shapes
Spares (``make check-spares``)      2.08% left, reach          2.64% left, reach
                                    21.2 um (passes)           82.4 um (fails)
=================================== ========================== ========================

The slice's five surviving mutants are the same five as on r11 (12, 20, 21, 25, 31). The top's
spare reach fails at the same repair buffer as Rev A's top (``wire6299`` in the gap between the
south slices), not beside ``u_regs``. Flat timing was not run on Rev B.

Rev B's top was built again on r28 (the top's second closing repair with the repair
constraints, top route record "r28"; ``revb_top_b6``): whole run SIGNOFF OPEN on levels alone,
29 checks pass, setup +28.2 ps, hold +13.0 ps, mutants 27 of 30 and 14 of 20, frozen 0 changes;
XOR under M1 empty (87,484,853 shapes); spares 2.64% left and 82.4 um at ``wire6299`` (fails,
as Rev A's top).

Rev B's slice mutants after the fill change
-------------------------------------------

Of the slice's five survivors on r13's ECO (``revb_slice_b4``), two lay at queue entries that an
input can meet but that no bench input did meet in the drain read's cycle: mutant 20 (entry 5 of
bank 2 loses the adds of inputs 0 to 2 while the head waits) and mutant 31 (the same at entry 7
of bank 1). Rev B's drain read meets bundle 12 - gap of a fill burst, and in the third pattern
every bundle up to the repeats carries new slots, so the read's cycle never added into an entry.
At a gap of 9 the repeats now start one bundle early with the third bundle's slots, and the
read's cycle adds into entries 5 to 8. Rev A's runs are unchanged.

.. code-block:: text

   mutant 20: BENCH FAIL 117788.072 ns fence: position 9952 label 4: count 29, expected 30
   mutant 31: BENCH FAIL 106058.872 ns fence: position 9732 label 2: count 33, expected 34

The whole run ``revb_slice_b5`` (``--record``) on the same database then passed every check,
with 27 of 30 mutants over all modules and 16 of 20 in control logic. The three that survive:

* 12 keeps entry 15 of bank 1 closed, and 21 drops the adds of inputs 0 and 1 into entry 14 of
  bank 3. No input meets an entry past 12 (top mutants record, "Merge-queue bound").
* 25 ORs input 3's data into entry 15 of bank 0 at every insert. The first free entry after the
  shift is at most 12, so entry 15 is only ever filled as the fourth new entry from 12, which is
  input 3 itself.

The catch depends on the read landing in bundle 12 - gap, which follows Rev B's pipeline latency
from a marker to the drain read. A change of that latency would move the read off the repeats
without failing any run. A probe of the first free entry on Rev B's RTL (seed 1, all 13 runs of
``make revb-bench``) is scratch work and is not kept.

With the slice passing, Rev B's top on the same database (``revb_top_b10``, whole run with
``--record``) passed all 30 of its checks, its levels check among them. Its control mutants
read 14 of 20 with Rev B's own bench and 13 of 20 by the design bench alone, which is what a
release counts.

.. list-table::
   :header-rows: 1

   * - Whole run
     - Verdict
     - Mutants, all / control
   * - ``revb_slice_b4``
     - OPEN on mutants, 28 pass
     - 25 / 16 of 30 / 20
   * - ``revb_slice_b5``
     - PASS, 29 pass
     - 27 / 16 of 30 / 20
   * - ``revb_top_b9``
     - OPEN on levels, 29 pass
     - 27 / 14 of 30 / 20
   * - ``revb_top_b10``
     - PASS, 30 pass
     - 27 / 14 of 30 / 20
