Release 1.0
===========

Release 1.0 is the state of the repository at commit ``e50446d``, which carries the final
figures. It is not signed off. Rev A's partitions pass their whole
sign-off runs with ``--record``. Rev A's top passes every check but the control mutants, and
Rev B is not signed off at any level. Each miss stands in ``signoff/pending`` with its figure,
cause and attempts, and the README's table gives every target against its measured figure.

What was run for the release
----------------------------

* ``make bench`` (13 runs) and the top's ``signoff run`` (bench on the RTL and gate-level
  netlists) on the final Rev A RTL; ``make revb-bench`` (13 runs), ``make revb-tb`` and
  ``make revb-tb-reva`` on Rev B's patched copy; ``make model`` with its seeded faults.
* Whole sign-off runs of ``vdi_slice`` and ``vdi_frontend`` with ``--record`` (SIGNOFF PASS)
  and of ``vdi_top`` on top_route_r18 (SIGNOFF OPEN: control mutants 13 of 20 and the record).
* ``make clock-tree LEVEL=vdi_top`` (passes), ``make check-spares`` on every level of both
  revisions (the top's share fails in both, and Rev B's top also fails the reach beside
  ``u_regs``), ``make flat-timing`` on Rev A (func SS fails by 128.2 ps), ``make handoff`` and
  ``make handoff-revb`` (the views of every level of both revisions).
* Rev B: ``make revb-eco-vdi_top`` and then ``make revb-patch-vdi_top`` for the top's later
  builds, whole runs of ``vdi_slice_revb`` (SIGNOFF FAIL on mutants over all modules, 25 of 30
  against 26; written to ``runs/signoff.csv`` with ``--record``) and ``vdi_top_revb`` (SIGNOFF
  OPEN on levels, 29 checks pass; with ``--record``), ``make revb-xor`` at both levels (no
  difference under M1) and ``make revb-xor-bad``.
* The top's last whole run with ``--record`` on top_route_r18: SIGNOFF OPEN, 28 checks pass,
  open on the control mutants.
* CI (``.ci/run`` in a fresh clone with an empty HOME) on ``e50446d``: CI passed in 433 s.

What was not run
----------------

* ``make signoff`` from an empty ``build/`` was not run in one piece. Every level was built
  through ``make``'s stamped stages, and each stage that ``make`` keeps was checked to be kept.

After the release
-----------------

* The flat timing checks the kit's slew and capacitance limits at every pin (``make
  flat-timing``, with a planted 20 ps limit in ``make flat-timing-bad``). On the release's
  databases it reads 498 pins over 320 ps at SS and 185 at FF, all at partition inputs driven
  from the front end's port buffers over the band, which the partitions' views do not show.
* Seven top trials that repeat those nets from the floorplan (r20 to r26, top route record)
  were not adopted; the top stays at r18 and its whole run, repeated, gives the recorded
  figures. Rev B's top was built again on it with the same figures and an empty XOR.
* No new release is recorded: the design is the release's, and the flat check is open in
  ``signoff/pending`` (``flat_timing``).
* CI (``.ci/run`` in a fresh clone with an empty HOME) on ``ca6fc89``, the state after the
  trials: CI passed in 386 s. ``make handoff`` and ``make handoff-revb`` were built again on it.
* CI on ``952926d`` (documents, records and the flat run's summary changed since): CI passed in
  394 s.
* r27 rebuilt every level from an empty build folder: both partitions with a 20 fF budget on
  every output and the corrected queue assertion (partition load record), the top with band
  repeaters, the kit's slew limit on the views' pins, a repair on the final global route,
  split clock leaves and a second closing repair (top route record, "r27"). Both partitions
  SIGNOFF PASS; the top SIGNOFF OPEN on its control mutants only; flat timing 0 slew pins and
  -2.4 ps on one endpoint. Rev B was built again on r27 (Rev B build record, "Rev B on r27").
  The design has changed since the release (RTL of the slice's queue assertion, constraints
  and flow), so the release's figures stand for ``e50446d`` only; no new release is recorded,
  because the top is not signed off.
* CI (``.ci/run`` in a fresh clone with an empty HOME) on ``c21abd8``, the state of r27: CI
  passed in 349 s. ``make handoff`` and ``make handoff-revb`` were built from r27's finished
  databases.
* r28 ran the top's second closing repair again with 45 ps more setup uncertainty on the paths
  into the partitions (``constraints/vdi_top_repair.sdc``): flat timing passes
  (``chip_flat_r28``), the top's whole run stays OPEN on its control mutants only, and Rev B's
  top was built again on it (Rev B build record).
* CI on ``388ecd7``, the state of r28: CI passed in 379 s. ``make handoff`` and ``make
  handoff-revb`` were built from r28's finished databases (Rev B's from ``revb_slice_b3`` and
  ``revb_top_b6``).
