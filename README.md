# Zander-VDI: virtual annular detector integrator

The integrator is the processing block of an event-driven 4D-STEM detector
chip. It takes up to four electron events a cycle from the sensor's readout
lanes, looks each binned pixel up in a 128 x 128 region map, and counts it
into up to two of eight virtual detector masks of its scan position. When
every lane has marked a position's dwell complete, the position's eight
32-bit counts leave on a 128-bit AXI4-Stream and its slot is cleared. The
block is built in ASAP7 at 1.06 GHz in three levels: the top (`vdi_top`),
one front end (`vdi_frontend`, four 256 x 64 SRAMs) and four accumulator
slices placed from one master (`vdi_slice`, four 128 x 64 register files
each), 123,948 placed cells in all (r33).

![Finished top level](doc/images/vdi_top_route.png)

The picture is the finished top of `top_route_r33`: the front end at the
west, the keep-out over the sensor's supply TSVs at the west end of the
middle band with its two empty lanes, the slices north and south of the
band, and the obstructions that close the die's margins beside the slices.

**Status: not signed off.** Release 1.0 is recorded at commit `e50446d`
(`runs/records/release.rst`). The ingress's late rule has since been
mended: an event 32768 or more past B that lies 1 to 512 past its own
lane's pointer now stalls as newer than the window instead of being dropped
as late (Interface, Events). Every level was then built again from an empty
build folder, the top from synthesis (r33). The partitions' flows and RTL are
unchanged, and their whole runs repeat r12's and r16's figures exactly. The
top places without the placer's pin-density adjustment, and its closing
repair tries its incremental detailed route again when it stops on a pin
with no access point (top route record, r33). The hand-off views of both
revisions (`make handoff`, `make handoff-revb`) and the project's own checks
(`make checks`, `check-floorplan`, `check-bad`, `check-floorplan-bad`,
`check-spares-bad`, `clock-tree-bad`) were run on r33. CI passed in 408 s on
commit `a520d4e` (fresh clone, empty HOME).

- Rev A: both partitions are signed off (`signoff run` whole with
  `--record`: SIGNOFF PASS, slice `slice_route_r13` and `slice_route_r13b`,
  front end `frontend_route_r17` and `frontend_route_r17b`, the second runs
  with the current bench). The top (`top_route_r33`, again `top_route_r33b`
  with the current bench and the same figures) ends SIGNOFF OPEN: 28
  checks pass, among them setup (+27.2 ps), hold (+7.5 ps at FF),
  electrical, clocks (clock slew 35.4 ps, port skew 20.4 ps), IR drop
  (1.44%), DRC, LVS, routing and levels, and the control mutants are caught
  13 of 20 against a bar of 14. Each of the new draw's seven survivors was
  traced, and none can be shown at the ports by a legal input (top mutants
  record, "Draw of r33"). Its whole run wrote r33's figures to
  `runs/signoff.csv` with `--record`; that run is not a sign-off.
- Rev B: the bench, the Rev B bench and the model pass on Rev B's RTL. Both
  changed levels are built by the metal-only ECO on Rev A's finished
  databases (the slice's of r13, the top's of r33), keep every cell in
  place and give an empty XOR below M1. Both changed levels end SIGNOFF
  PASS in their whole runs with `--record`. Rev B's slice (`revb_slice_b5`)
  has setup +13.9 ps, hold +15.3 ps, frozen, equivalence, DRC and LVS, and
  27 of 30 mutants over all modules once Rev B's fill bursts add into
  entries 5 to 8 in the drain read's cycle (25 of 30 before). Rev B's top
  (`revb_top_b10`, on r33) passes all 30 checks: setup +27.2 ps, hold
  +7.5 ps, clocks, equivalence, frozen, DRC, LVS, IR 1.44%, levels and the
  control mutants (14 of 20, since the Rev B bench's aging run now tries
  each slice's arbiter; 13 of 20 by the design bench alone, which is what a
  release counts). The XOR under M1 is empty (87,577,171 shapes) and the
  spare reach is 24.9 um. Rev B's top still misses the project's spare share
  and clock-tree bar, as Rev A's does, and Rev A's top is not signed off.
- The project's own scripts: flat timing on r33 (setup +14.0 ps at SS,
  hold +7.5 ps at FF, no pin over the kit's slew or capacitance limits),
  scan, four-state reset, latency, SLVT, floorplan and the XOR pass. The
  top's spare check passes its reach on both revisions (24.4 and 24.9 um)
  and fails its share (2.91% and 2.85% against 2.5%). The top's clock-tree
  measurement fails: its flops spread over 49.7 ps at SS and 49.1 ps at FF
  against the project's 47 ps.

Every open item stands in `signoff/pending` with its figure, cause and
attempts. The RTL was frozen at commit `7863861` and changed after it for
five findings, each with its reason (`runs/records/rtl_freeze.rst`).

## Open items

- Top control mutants: 13 of 20 against 14 (r33, a new draw). Its seven
  survivors lie in merge-queue coalescing at entries that no input meets, a
  queue entry's open flag, a bank's drain-slot load, a slice's drain-valid
  reset and the tracker's epoch test. Each was traced, and none can be shown
  at the ports by a legal input (top mutants record, "Draw of r33").
- Rev B's top control mutants reach 14 of 20 (bar 14) only with Rev B's own
  bench: its aging run now tries each slice's arbiter and catches mutant 110
  (`u_slice2`'s arbiter). By the design bench alone, which is what binds at a
  release, they are 13 of 20 (`revb_top_b10`), so a release run of Rev B's
  top would fail them.
- Top spare cells: the reach passes on both revisions, but the share is
  2.91% (Rev B 2.85%) against 1.8% to 2.5%. On this floorplan the reach
  needs about 45 sets where 2.5% allows 41 (Specification, "The top's
  sets").
- Top clock tree: the flops spread over 49.7 ps at SS and 49.1 ps at FF
  (r33) against the project's 47 ps. The trim only delays early flops and
  found no further swap. Sign-off's own clock checks (clock slew, port skew)
  pass. r28 passed this bar (43.0 and 46.1 ps).
- The merge-queue bound (`make model-queue`) proves on Rev B in every bank
  and on Rev A in banks 2 and 3 only. Rev A's banks 0 and 1 ran out at 900 s
  and at 3,300 s, so `make model` fails. Its seeded fault fails as required.
- The retry in the top's closing repair (`flow/vdi_top/closing/eco.tcl`)
  also routes afresh the clock nets of the cells round the failing pin. In
  r33 it left 28 markers that the second round cleared. It should leave
  clock nets alone; changing it would rerun the top's closing repair.
- The twelve bench runs take 30 to 50 s together depending on load, against
  sign-off's guidance of about 40 s (a note, not a failure).
- `make signoff` has not been run in one piece from an empty build folder.
  Its steps were run by hand, partitions and tops in parallel.

## Targets and results

Figures name the run that gave them. The runs table is `runs/runs.csv`, and
the run records are in `runs/records/`. Paths that touch an SRAM or register
file are timed on typical-only views with a 10% derate, so their figures are
estimates.

| Target | Specification | Rev A | Rev B | Runs |
|---|---|---|---|---|
| Throughput, sustained workload | 4 events a cycle | 4.0000 lane words, 3.9378 events a cycle | 4.0000 lane words, 3.9377 events a cycle | bench `test=workload` (`make bench`, `make revb-bench`) |
| Event latency, no contention | at most 14 cycles | 12 cycles | unchanged (Rev B moves only drains) | `make check-latency` |
| Setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns | slice +13.7 ps, front end +26.5 ps, top +27.2 ps; flat +14.0 ps | slice +13.9 ps, top +27.2 ps | `slice_route_r13`, `frontend_route_r17`, `top_route_r33`, `chip_flat_r33`; Rev B whole runs (`revb_slice_b5`, `revb_top_b10`) |
| Slew at every pin of the whole chip | the kit's 320 ps | each level's own run passes; flat on r33: 0 pins over at SS and FF (worst slack +6.2 ps at SS), 0 capacitance misses | each changed level's own run passes; flat run not made on Rev B | `make flat-timing` on r33 (`chip_flat_r33`) |
| Hold at FF and SS | no violation | slice +15.0 ps, front end +15.0 ps, top +7.5 ps at FF; flat +7.5 ps at FF | slice +15.3 ps, top +7.5 ps at FF | as above |
| Clock slew (60 ps) and port skew (47 ps) | met | slice 22.9 and 16.4 ps, front end 36.6 and 45.9 ps, top 35.4 and 20.4 ps (sign-off `clocks` passes); top flops spread 49.7 ps at SS and 49.1 ps at FF against the project's 47 ps (fails) | slice and top pass (sign-off `clocks`) | as above, `make clock-tree LEVEL=vdi_top` on r33 |
| SLVT share | at most 32% of cells | 0% at every level | 0% (no cell changes) | `make check-slvt` |
| Utilization of the free core area | slice 54%, front end 47% | not measured on r12 and r16 or their rebuilds (r11 and r15: placed 55.0% and 49.5%, finished 62.0% and 59.7%); sign-off reads 69.9% and 75.9% of the core finished | unchanged | `slice_route_r11`, `frontend_route_r15`; `slice_route_r13`, `frontend_route_r17` |
| Partition channels | at most 12 um | 8 um east of the front end, 11.6 um gaps | unchanged | `make check-floorplan` |
| Outline (locked goal) | slice 8,000, front end 7,500, top 63,000 um2 | 7,991, 7,383.8 and 62,096 um2 | unchanged (frozen) | sign-off `goals` |
| Routing layers | partitions M1-M6, top M1-M7, supply M8-M9 | no router marker and no open net at any level | no router marker at either level | sign-off `routing` |
| Static IR drop | 0.75% per partition, 2.25% top (3% shared) | slice 0.70%, front end 0.40%, top 1.44% (r33) | slice and top pass (top 1.44%) | sign-off `ir` |
| DRC and LVS | the kit's deck | pass at every level | slice and top pass | sign-off `drc`, `lvs` |
| Metal-only change | XOR empty below M1 | | slice and top: no difference under M1 (4,526,957 and 87,577,171 shapes) | `make revb-xor` |
| Spare cells | about 2%, a full set within 25 um | slice 2.18% (14.2 um), front end 2.20% (16.4 um), top 2.91% (fails) and 24.4 um | slice: 39 spares used, 2.08% left, reach 21.2 um (passes); top: 16 used, 2.85% left (fails), reach 24.9 um | `make check-spares` |
| Scan | every flop on a chain, each domain its own | 7 chains; slice 2,937, front end 2,758, top 2,224 and 83 flops | unchanged | `make check-scan`, `make check-spares` |
| Mutants | 85% of 30, 70% of 20 in control | slice 86.7% and 90%; front end 86.7% and 100%; top 93.3% and 65% (13 of 20, r33) | slice 90% (27 of 30, `revb_slice_b5`) and 80%; top 90% and 70% (14 of 20 with Rev B's bench, 65% by the design bench alone, `revb_top_b10`) | sign-off `mutants` |
| Cells, first synthesis | slice 19,000, front end 18,000, top 10,000 (estimates) | slice 24,862 at the first synthesis, 28,248 in r12 and r13 (all 16 queue entries in use; partition load record), front end 14,492 (13,512 in r16 and r17), top 8,783 (12,980 in r33 with the ring buffer, its scan and the mended ingress) | unchanged | `slice_synth_d16`, `frontend_synth_r1`, `slice_route_r13`, `frontend_route_r17`, `top_route_r33` |
| Sign-off | SIGNOFF PASS at every level | slice PASS, front end PASS, top OPEN (control mutants; `top_route_r33`) | slice PASS (`revb_slice_b5`), top PASS (`revb_top_b10`) | sign-off whole runs |

The cell counts are the specification's estimates, not bars. The slice is
over its estimate at the smallest merge-queue depth that the specification
accepts (about 340 cells a queue entry), and the specification plans with
the first synthesis's counts. The locked `cells` limits are ceilings at twice
the estimates.

The project's own scripts run in `make signoff` after the sign-off runs: flat
timing across the hierarchy (`make flat-timing`), the clock-tree measurement
with the top's 47 ps spread bar (`make clock-tree LEVEL=...`), the scan
shift, the four-state reset simulation, latency, SLVT share, floorplan and
spare checks, and Rev B's layout XOR. Each has a planted bad input in `make
check-bad`, `check-floorplan-bad`, `check-spares-bad`, `clock-tree-bad` or
`revb-xor-bad`.

## Rev B

Rev B's RTL is kept as patches in `eco/revb` that make applies to a copy of
the RTL (`make revb-rtl`). Each slice's banks now step their own drain flops
through idle, fenced, waiting and read, an increment wins the read port
while the drain waits, and the slice decides the drain in the first cycle
with no increment waiting, or after six cycles lost, so that the drain reads
by the eighth cycle after every bank has passed its fence (Interface,
Accumulation rules). `STATUS[2]` becomes a sticky late-event bit, cleared by writing one.
The bench runs on the copy with `+revb` (`make revb-bench`, 13 of 13 pass on r33's RTL),
and a Rev B bench of its own checks the aging and the late-event bit (`make
revb-tb`: the delay rises to 6 and stays there, a quiet drain takes 24 cycles
against Rev A's 23; `make revb-tb-reva` requires both runs to fail on Rev A).

The metal-only ECO is a scripted stage on Rev A's finished databases
(`make revb-eco-vdi_slice`, `revb-eco-vdi_top`). It rewires named spare
cells and Rev A's own cells, swaps the inputs of symmetric gates on the
slice's nearly critical paths, and routes the touched nets, with sign-off
configurations of its own (`signoff/vdi_slice_revb.toml`,
`signoff/vdi_top_revb.toml`, each with a `[frozen]` table) and a layout XOR
below M1 (`make revb-xor`, with a planted moved spare in `make
revb-xor-bad`). The first trial on the slice (`revb_slice_t1`) missed setup
by 207.7 ps with the decision made in the middle of the slice. The registered
decision (review rows RB-1 and RB-4) brought a trial to -0.7 ps
(`revb_slice_t4`), and the ECO's pin swaps to +1.2 ps on r11; on r27's
slice (`slice_route_r12`, rebuilt as `slice_route_r13`) the same ECO reads
+13.9 ps in its whole run (`revb_slice_b3` to `revb_slice_b5`). The top's late-event bit needed its read-data gates beside
`read_data[2]` and two spare buffers on the wires to them (Rev B build
record).

Rev B's hand-off views (`make handoff-revb`) hold the GDS, netlist,
extraction, SDC and views of the two changed levels and Rev A's front end.

## Using the repository

The project needs these tools on the path, all present on the project's
build machine: `signoff` (the sign-off command, which judges every level),
ORFS with OpenROAD and Yosys (`FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and `rumur` for the protocol models (the
Debian package of that name).

| Command | What it does |
|---|---|
| `make test` | what CI runs: `signoff run --only lock,design,bench` at every level (with coverage and mutants at the top), `--early` at every level, the slice flow through global placement with its checks, the floorplan check and the model's own tests |
| `make` | every partition through routing, GDS and the closing repair (stage `eco`) with its LEF and Liberty views, and the top through placement on those views |
| `make eco-vdi_top` | the top through the clock tree, routing, GDS and its closing repair |
| `make -f mk/bench.mk bench` | the top-level testbench, every run |
| `make model` | the two Murphi models with their seeded faults, and the merge-queue bound proved by SBY on both revisions with its seeded fault (outside CI; the bound times out on three banks of Rev A) |
| `make checks` | the project's own checks: four-state reset simulation, latency, SLVT share, scan shift |
| `make flat-timing`, `make clock-tree LEVEL=...` | flat timing of the whole chip from every level's netlist and extraction, and the clock-tree measurement of one level |
| `make revb-rtl revb-bench revb-tb` | Rev B's RTL as a patched copy, the bench on it, and the Rev B bench |
| `make revb-eco-vdi_top`, `make revb-patch-LEVEL`, `make revb-xor LEVEL=...` | the metal-only ECO of the slice and then the top on Rev A's finished databases, the ECO stage of one level alone, and the layout XOR below M1 |
| `make check-spares BLOCK=...` | the spare-cell check on a level's finished database |
| `make signoff` | the partitions to GDS and their whole runs with `--record`, then the top on their GDS (held by hash), its whole run and the project's own checks, then Rev B's ECO, the whole run, XOR and spare check of each level that it changes |
| `make handoff`, `make handoff-revb` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/rev_a` and `build/handoff/rev_b` |

`build/` holds every result and is not committed. Make it a link to a
folder with room (for example under `/var/cache`) before the first build.

## Documents

- `doc/specification.rst`: the design, with its floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and every ordering rule, the
  reference for verification.
- `doc/integration.rst`: what the chip needs around the block.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/protocol_models.rst`: the Murphi models and what they found.
