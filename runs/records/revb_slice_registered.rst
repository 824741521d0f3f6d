Rev B ECO on the slice with a registered decision (revb_slice_t2 to revb_slice_t4)
==================================================================================

Rev B lets an increment win a bank's read port while a drain waits. In the first trial
(revb_slice_t1) the drain's win was decided in the middle of the slice, from spare sets beside
the arbiter, and sent back to every bank's grant. That path missed setup by 207.7 ps. We
rewrote the arbitration so that the middle only decides, and each bank grants itself from its
own flops one cycle later, as Interface, "Special cases" now states it.

Cause
-----

In revb_slice_t1 the grant that gates each bank's merge queue crossed about 25 um to the
sets beside the arbiter's centroid and back, through four gates and a buffer. The queue's
issue logic behind ``increment_grant`` takes about 620 ps, so the grant must be ready soon
after the request flops switch. No decision made in the middle of the slice can be.

Fix
---

Each bank keeps its ``drain_fenced`` and ``drain_request`` flops and steps them through
idle (00), fenced (10), waiting (11) and read (01). The grant is ``drain_request &
~drain_fenced``, a decode of the bank's own two flops. The middle computes ``drain_go`` from
the three-flop wait counter, the four requests and the four queue heads, and ``drain_go``
reaches only the D pins of the fence flops, through their next-state gates. The patch is
``eco/revb/01-slice-arbiter.patch`` (arbiter, bank and slice). The request's next state is
Rev A's, because it already holds the request while the grant is low.

We mapped it with ``flow/revb/vdi_slice.tcl`` onto Rev A's cells and spares of
slice_route_r11 (the closing-repair database ``eco/6_final.odb`` of 00:56):

* the counter and ``drain_go`` on the two sets beside ``u_arbiter`` (every gate there and
  three of the four flops);
* in each bank, the fence's AO21 reads a release NAND2 in place of the queue match, the
  arbiter's inverter turns the request flop's QN into the request for an inverted-grant
  NAND2, and that NAND2 drives the arbiter's AND gate;
* the grant loads move to a spare NOR2 of the request and fence beside the drain flops;
* the queue heads reach the middle through a spare buffer beside each head flop.

Nothing is added, removed, resized or moved. Specification, "Rev B", has the cell table.

Checks before layout
--------------------

``make revb-rtl`` applies both patches with no fuzz and lints every level::

  LINT PASS vdi_slice
  SLANG PASS vdi_slice
  LINT PASS vdi_frontend
  SLANG PASS vdi_frontend
  LINT PASS vdi_top
  SLANG PASS vdi_top

A Verilator bench of our own drove the patched slice with random increments at densities
of 0 to 100% and random drains, and checked every grant against the rule: the decision in
the first cycle from c without an increment at any queue head, or in c + 6, all four banks
granted in the next cycle and in no other. Cycle c was derived from ``drain_start`` and
``drain_slot_queued`` alone. Twenty core resets were applied in the middle of a wait (the
counter at 2 to 5), and the counter was required to be 0 at the second edge. Seed 1::

  grant at c+1: 564      (no increment waiting from c)
  grant at c+2 .. c+7: 4, 3, 3, 5, 5, 1410
  increments waiting in 6 consecutive cycles from c: 1
  increments waiting in 7 or more consecutive cycles from c: 1409
  grants 1994, errors 0
  RULE PASS

Seeds 2 and 3 passed with 2,017 and 2,029 grants. A copy with the decision moved to a
count of 7 failed (2,692 errors, the first ``no grant, expected one (c 3165)``). The bench is
a scratch check and is not committed. The top-level Rev B bench is written separately from
Interface.

Timing with placement parasitics
--------------------------------

We applied each mapping to a copy of Rev A's database in a session of our own, timed it at
SS and FF with ``estimate_parasitics -placement`` and the func SDC, and compared the paths
with Rev A's in the same session. The first mapping took every bank gate from the set
nearest the arbiter's inverter beside each bank, and that inverter turned the inverted grant back
into the grant. Bank 3's increment path fell from +77.5 ps to -22.5 ps::

  u_bank3/drain_request$_SDFF_PN0_/QN      400.2
  u_bank3/_1079_/Y (INVx1)                 458.8
  spare_19_nand2_1/Y                       512.8
  u_arbiter/_09_/Y (increment_grant[3])    568.3
  u_bank3/u_queue/g_entry[1].data[16]/D   1192.0   slack -22.5

Rev A reaches the AND gate at 468.5 ps on the same path. Three changes followed: the
arbiter's inverter (INVx2) drives the request into the NAND2 across the wire, the queue
heads are tapped through spare buffers, and the middle reads the requests from Rev A's
inverter instead of a waiting gate on each flop's QN. Each later mapping then chose its
inverted-grant NAND2 by the wire it adds between the drain flops and the AND gate.

Routed trials
-------------

Each trial ran ``make revb-eco-vdi_slice`` with ``REVB_WORK`` and ``REVB_DIR`` in a scratch
folder and ``NUM_CORES=4`` on a copy of Rev A's database. The
detailed router still passes over the whole block::

  [INFO DRT-0199]   Number of violations = 443.     (iteration 0, revb_slice_t2)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 02:13:42, elapsed time = 00:34:45, memory = 8947.24 (MB)

The trials differ only in the mapping:

* revb_slice_t2: each bank's gates from the set nearest its arbiter inverter, a spare
  inverter after the inverted grant, and a waiting NOR2 on each bank's flops (43 spares,
  80 nets touched).
* revb_slice_t3: the inverted grant from the NAND2 that adds the least wire, its inverter
  beside it, the requests read from Rev A's inverter, and the request's OAI22 rewired (39
  spares, 75 nets touched).
* revb_slice_t4: as t3, with the grant from a NOR2 beside the drain flops so that the NAND2
  drives only the AND gate, and the OAI22 left as Rev A built it (39 spares).

Sign-off ran ``signoff run signoff/vdi_slice_revb.toml --only
equiv,frozen,slack,electrical,structure,routing -D results=... -D reva=...`` on each trial.
For revb_slice_t3::

  PASS  structure    6 of 6 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 59 s
  PASS  frozen       5 of 5 items passed, 72 s
  FAIL  slack        35 of 36 items passed, 73 s
          fail setup/func/SS: -0.001575 ns (at least 0), u_bank2/drain_fenced$_SDFF_PN0_/QN to
          u_bank2/u_queue/g_entry[9].data[0]$_DFF_P_/D; 1 of 6171 endpoints miss, by 0.001575 ns in all
  PASS  electrical   13 of 13 items passed, 73 s
  PASS  routing      6 of 6 items passed, 144 s

The worst path of revb_slice_t3 runs from bank 2's fence flop, which drives 23 um to the
NAND2 beside the AND gate::

  u_bank2/drain_fenced$_SDFF_PN0_/QN       0.3981   (8.67 fF)
  spare_4_nand2_1/Y                        0.4484
  u_arbiter/_05_/Y (increment_grant[2])    0.5114
  u_bank2/u_queue/g_entry[9].data[0]/D     1.1547   slack -0.0016

revb_slice_t4 moved bank 2's miss from the fence to the request flop, whose QN now also
drives the grant NOR2 beside it, and missed by less::

  FAIL  slack        35 of 36 items passed, 72 s
          fail setup/func/SS: -0.000719 ns (at least 0), u_bank2/drain_request$_SDFF_PN0_/QN to
          u_bank2/u_queue/g_entry[9].data[0]$_DFF_P_/D; 1 of 6171 endpoints miss, by 0.000719 ns in all

  u_bank2/drain_request$_SDFF_PN0_/QN      0.3908   (6.29 fF)
  u_arbiter/_04_/Y (INVx2)                 0.4177
  spare_4_nand2_1/Y                        0.4498
  u_arbiter/_05_/Y (increment_grant[2])    0.5107
  u_bank2/u_queue/g_entry[9].data[0]/D     (required 1.1531)   slack -0.0007

Its other checks passed as in revb_slice_t3, and hold was unchanged.

Results
-------

Sign-off figures at SS are signoff's own. Per-bank figures are from our own session with
sign-off's SS parasitics of each layout and are a few ps more pessimistic than signoff's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A (slice_route_r11)
     - revb_slice_t2
     - revb_slice_t3
     - revb_slice_t4
   * - Setup, func SS, sign-off
     - +22.7 ps
     - -23.6 ps, 46 of 6,171 endpoints, 467 ps in all
     - -1.6 ps, 1 endpoint
     - -0.7 ps, 1 endpoint
   * - Hold, sign-off (func FF)
     - +14.4 ps
     - +14.4 ps
     - +14.4 ps
     - +14.4 ps
   * - Increment path of banks 0 to 3, SS
     - +50.7, +35.5, +23.6, +40.3 ps
     - +6.3, +16.5, -27.3, -17.0 ps
     - +27.7, +23.6, -5.4, +7.8 ps
     - +21.9, +29.1, -4.5, +5.1 ps
   * - Drain flops to register-file pins, worst bank, SS
     - +424.7 ps
     - +344.5 ps
     - +343.2 ps
     - +338.8 ps
   * - Drain flops to the ``op10`` clock gate, worst bank, SS
     - +320.5 ps
     - +299.8 ps
     - +306.9 ps
     - +312.5 ps
   * - Cells added, removed, resized, moved (``frozen``)
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again (``frozen``)
     -
     - 390
     - 385
     - 388
   * - ``equiv``, ``structure``, ``electrical``, ``routing``
     -
     - pass
     - pass
     - pass
   * - XOR under M1 (``make revb-xor``)
     -
     - no difference, 4,477,392 shapes
     - no difference, 4,477,392 shapes
     - no difference, 4,477,392 shapes

The increment path is Rev A's own worst path (bank 2's queue head, +23.6 ps in our session),
so every picosecond that the inverted grant adds to the AND gate's other input shows up
there.

Not run or not met
------------------

* Setup of Rev B misses by 0.7 ps at SS on one endpoint in revb_slice_t4 (1.6 ps in
  revb_slice_t3, 23.6 ps in revb_slice_t2), on bank 2's increment path into its merge queue.
  The registered decision, mapped onto the spares of slice_route_r11, comes within a
  picosecond of closing but does not close. The request or fence flop must drive a wire of
  about 20 um to a spare NAND2x1 and on to the AND gate, where Rev A has an inverter pair
  beside the flops.
  A metal-only change cannot shorten that wire or size the NAND2.
* ``make revb-eco-vdi_slice`` stopped in synthesis with ORFS's ``No rule to make target`` on
  a file list that held newlines, because ``revb_sources_vdi_slice`` was built from ``ls``.
  The trials passed the list on make's command line; the list is now made on one line.
* The trials' whole sign-off run was not made, because ``eco/revb/vdi_slice_revb.json`` reads
  the patched RTL from ``build/revb/rtl``, which the trials did not refresh. The whole runs
  of the Rev B build in the main flow folders are in the Rev B record.
* The detailed router still passes over the whole block and moves untouched nets (385 to
  390 nets routed again).
* The top's ECO (``flow/revb/vdi_top.tcl``) was not run. ``flow/revb/eco.tcl`` is unchanged.
