Partitions built again for the band's output load
==================================================

Reason
------

Flat timing of the whole chip on r18 read 498 pins over the kit's 320 ps slew limit at SS, all
at slice inputs fed by the front end's port buffers over up to 220 um of top-level wire (top
route record, "r20 to r26"). Both partitions' constraints set 3 fF on every output, so the
port buffers were sized for no wire: every output of r15's front end and r11's slice was a
BUFx2. The top gives each of those outputs at most 80 um of wire before its first repeater
(Specification, "Wires at the partitions' pins"): 80 um at the platform's 0.173 fF/um, a
quarter more for detours and one repeater's input come to about 20 fF.

Change
------

* ``constraints/vdi_slice_func.sdc`` and ``constraints/vdi_frontend_func.sdc``:
  ``set_load 20 [all_outputs]`` in place of 3 fF.
* The merge queue's assertion correction (RTL freeze record, "Queue assertion count") goes in
  with this rebuild, since the slice is synthesized again anyway.
* Thread counts are pinned for each level in the ``Makefile`` (4 for the partitions, as
  before; 8 for the top, which r18 had been given on the command line) and are part of each
  stage's settings.

Both partitions were built from synthesis in an empty build folder with ``make
abstract-vdi_slice`` and ``make abstract-vdi_frontend`` side by side (4 threads each), and each
was judged by a whole ``signoff run --record``.

Results
-------

========================== ========================= =========================
Figure                     Slice (r11 / r12)         Front end (r15 / r16)
========================== ========================= =========================
Sign-off                   PASS / PASS               PASS / PASS
Setup at SS                +22.7 / +13.7 ps          +20.1 / +26.5 ps
Hold                       +14.4 / +15.0 ps          +12.4 / +15.0 ps
Cells, first synthesis     26,783 / 28,248           13,512 / 13,512
Finished cell area         4,122.2 / 4,310.0 um2     2,555.0 / 2,583.1 um2
Clock slew at TT           27.9 / 22.9 ps            32.1 / 36.6 ps
Port skew at SS            12.5 / 16.4 ps            44.3 / 45.9 ps (bar 47.15)
IR drop VDD, VSS           0.70 / 0.70, 0.70 %       0.38 / 0.40, 0.38 %
Mutants, all and control   28 and 18 / 26 and 18     26 and 20 / 26 and 20
========================== ========================= =========================

The slice's synthesized netlist is no longer the one of r11 (md5 ``9e3674f8`` against
``3a20af4e``): the flops (2,829) and clock gates (88) are the same, and ABC's mapping of the
logic came out 1,465 cells larger. The inputs of synthesis that changed are the queue's
assertion, which is outside synthesis (```ifndef SYNTHESIS``), and the constraints, of which
the flow's ABC script reads only the clock period; the difference was not traced further.

Port buffers after the closing repair (``6_final.odb``), by port group:

* Front end: of the 560 increment outputs (``inc*_entry``, ``inc*_events``), 334 are still
  BUFx2, 113 BUFx5 and 113 BUFx6f. Timing repair sized up only the buffers on paths that missed
  at 20 fF; the rest meet the budget with BUFx2, whose slew at 20 fF is about 106 ps. The
  register and lookup outputs are BUFx5 and BUFx6f.
* Slice: the drain outputs are BUFx6f (125) and BUFx5 (6), the retirement outputs BUFx2 and
  BUFx3.

So the partitions now meet their own timing at the load that the top's rule allows, but a
front-end output whose top wire runs longer than the rule (a detour) still drives it with a
BUFx2. The top's own repair must see those nets: see the top route record, "r27".

Runs: ``slice_route_r12``, ``frontend_route_r16`` in ``runs/runs.csv``; the whole runs wrote
``runs/signoff.csv``.
