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
each), 118,151 placed cells in all.

![Finished top level](doc/images/vdi_top_route.png)

The picture is the finished top of `top_route_r18`: the front end at the
west, the keep-out over the sensor's supply TSVs at the west end of the
middle band with its two empty lanes, and the slices north and south of the
band.

**Status: not signed off.** Release 1.0 is recorded at commit `e50446d`
(`runs/records/release.rst`), from which every figure below comes, with the
open items below, except the flat run's slew figures, which the later flat
check added. CI passed on that commit in 433 s. Since then the flat timing
checks the kit's slew and capacitance limits at every pin of the whole chip,
and fails r18 on 498 pins; seven top trials (r20 to r26) that repeat the long
nets were not adopted, and the top stays at r18. CI passed in 386 s on
commit `ca6fc89`, which holds this state, and in 394 s on `952926d`, whose
later changes touch only documents and the flat run's summary; `make
handoff` and `make handoff-revb` were built again from it.

- Rev A: both partitions are signed off (`signoff run` whole with
  `--record`: SIGNOFF PASS, slice `slice_route_r11`, front end
  `frontend_route_r15`, both run again on the final RTL). The top
  (`top_route_r18`) ends SIGNOFF OPEN: 28 checks pass, among them setup,
  hold, clocks, port skew, IR drop, DRC, LVS and routing, and the control
  mutants are caught 13 of 20 against a bar of 14. None of the seven
  survivors can be shown at the ports by a legal input (top mutants record).
  Its last whole run wrote r18's figures to `runs/signoff.csv` with
  `--record`; that run is not a sign-off.
- Rev B: the bench, the Rev B bench and the model pass on Rev B's RTL. Both
  changed levels are built by the metal-only ECO on Rev A's finished
  databases, keep every cell in place and give an empty XOR below M1. Rev B's
  slice passes every check of its whole run but the mutants over all
  modules (25 of 30 against 26, five survivors in queue entries that no
  input meets): setup +1.2 ps, hold +14.4 ps, frozen, equivalence, DRC and
  LVS. Rev B's top passes 29 checks of its own, mutants included, and is
  open only on its levels check, which follows the slice. Rev B is not
  signed off. `make handoff` and `make handoff-revb` build both revisions'
  views.
- The project's own scripts: clock tree, scan, four-state reset, latency,
  SLVT, floorplan and the XOR pass; flat timing misses setup by 128.2 ps on
  15 front-end-to-slice nets and the kit's slew limit on 498 pins, and the
  top's spare share is 3.15% against 2.5%.

Every open item stands in `signoff/pending` with its figure, cause and
attempts. The RTL was frozen at commit `7863861` and changed after it for
three findings, each with its reason and review (`runs/records/rtl_freeze.rst`).

## Open items

- Top control mutants: 13 of 20 against 14. Three survivors sit in
  coalescing logic of queue entries that no input can meet, one in a fence
  compare whose two slots are the same slot, one in a reset of a strobe that
  no one reads during the reset, and two change only timing that the
  interface leaves free.
- Flat timing: at SS, setup -128.2 ps on 15 inputs of the east slices and
  498 pins over the kit's 320 ps slew limit (worst 1,196.8 ps), on nets of
  up to 220 um from the front end's BUFx2 port buffers, which the
  partitions' views, carrying no pin limit, show the top as met. Repeaters
  placed along the spine's path took flat setup to +14.5 ps and the slew
  misses to 25 pins (r21), but none of the trials r19 to r26 kept every
  other check of the top's whole run (clock slew 61.0 ps in r21; slew,
  setup and clock slew in r23 and r26; global-route overflow in r22, r24
  and r25). The next attempt is a realistic output load in the partitions'
  constraints (Specification, "Wires at the partitions' pins").
- Top spare cells: 3.15% of the cell area against 1.8% to 2.5%, with the
  25 um reach met (22.5 um). The top's own logic is spread thinly over the
  die, and a smaller set at the top would change the spare stage of every
  level.
- The merge queue's assertion cannot fire as written; its correction
  changes the slice's netlist and waits for the slice's next rebuild.
- Rev B's slice: mutants over all modules 25 of 30 against 26 (the same
  unreachable queue entries), which also fails Rev B's top's levels check.
- Rev B's top uses the two spare sets beside the register block, so after
  Rev B the register block lies 31.8 um from the nearest unused full set.

## Targets and results

Figures name the run that gave them. The runs table is `runs/runs.csv`, and
the run records are in `runs/records/`. Paths that touch an SRAM or register
file are timed on typical-only views with a 10% derate, so their figures are
estimates.

| Target | Specification | Rev A | Rev B | Runs |
|---|---|---|---|---|
| Throughput, sustained workload | 4 events a cycle | 4.0000 lane words, 3.9378 events a cycle | 4.0000 lane words, 3.9377 events a cycle | bench `test=workload` (`make bench`, `make revb-bench`) |
| Event latency, no contention | at most 14 cycles | 12 cycles | unchanged (Rev B moves only drains) | `make check-latency` |
| Setup at SS, 5% OCV, 28 ps uncertainty | 0.943 ns | slice +22.7 ps, front end +20.1 ps, top +16.3 ps (TT +126.9, FF +170.6 ps); flat -128.2 ps | slice +1.2 ps (after 50 pin swaps; trial t4 -0.7 ps), top +16.3 ps | `slice_route_r11`, `frontend_route_r15`, `top_route_r18`, `chip_flat_r18`; Rev B whole runs (Rev B build record) |
| Slew at every pin of the whole chip | the kit's 320 ps | each level's own run passes; flat: 498 pins over at SS (worst 1,196.8 ps) and 185 at FF, 0 capacitance misses | flat run not made on Rev B | `make flat-timing` on r18 (`chip_flat_r18`) |
| Hold at FF and SS | no violation | slice +14.4 ps, front end +12.4 ps, top +7.5 ps at FF; flat +7.5 ps at FF | slice +14.4 ps, top +7.5 ps at FF | as above |
| Clock slew (60 ps) and port skew (47 ps) | met | slice 27.9 and 12.5 ps, front end 32.1 and 44.3 ps, top 54.9 and 18.2 ps; top flops spread 36.6 ps at SS and 45.7 ps at FF against the project's 47 ps | slice and top pass (sign-off `clocks`) | as above, `make clock-tree` |
| SLVT share | at most 32% of cells | 0% at every level | 0% (no cell changes) | `make check-slvt` |
| Utilization of the free core area | slice 54%, front end 47% | placed 55.0% and 49.5%; finished 62.0% and 59.7% | unchanged | `slice_route_r11`, `frontend_route_r15` |
| Partition channels | at most 12 um | 8 um east of the front end, 11.6 um gaps | unchanged | `make check-floorplan` |
| Outline (locked goal) | slice 8,000, front end 7,500, top 63,000 um2 | 7,991, 7,383.8 and 62,096 um2 | unchanged (frozen) | sign-off `goals` |
| Routing layers | partitions M1-M6, top M1-M7, supply M8-M9 | no router marker and no open net at any level | no router marker at either level | sign-off `routing` |
| Static IR drop | 0.75% per partition, 2.25% top (3% shared) | slice 0.70%, front end 0.38%, top 1.44% | slice and top pass | sign-off `ir` |
| DRC and LVS | the kit's deck | pass at every level | slice and top pass | sign-off `drc`, `lvs` |
| Metal-only change | XOR empty below M1 | | slice and top: no difference under M1 (4,477,392 and 86,642,456 shapes) | `make revb-xor` |
| Spare cells | about 2%, a full set within 25 um | slice 2.15% (14.6 um), front end 2.22% (17.4 um), top 3.15% (22.5 um; share fails) | slice: 39 spares used in 11 sets, 2.04% left, reach 21.0 um (passes); top: 16 used in 3 sets, 3.09% left, 31.8 um beside `u_regs` (fails) | `make check-spares` |
| Scan | every flop on a chain, each domain its own | 7 chains; slice 2,931, front end 2,758, top 2,222 and 83 flops | unchanged | `make check-scan`, `make check-spares` |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 90%; front end 86.7% and 100%; top 93.3% and 65% (13 of 20) | slice 83.3% (25 of 30, bar 26) and 80%; top 90% and 70% (14 of 20) | sign-off `mutants` |
| Cells, first synthesis | slice 19,000, front end 18,000, top 10,000 (estimates) | slice 24,862 (26,783 with all 16 queue entries in use), front end 14,492, top 8,783 (12,173 with the ring buffer and its scan) | unchanged | `slice_synth_d16`, `frontend_synth_r1`, `top_route_r18` |
| Sign-off | SIGNOFF PASS at every level | slice PASS, front end PASS, top OPEN (control mutants) | not signed off: slice fails mutants, top fails levels | sign-off whole runs |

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
with no increment waiting, or after six cycles lost (Interface, Special
cases). `STATUS[2]` becomes a sticky late-event bit, cleared by writing one.
The bench runs on the copy with `+revb` (`make revb-bench`, 13 of 13 pass),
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
(`revb_slice_t4`), and the ECO's pin swaps to +1.2 ps in the build that the
whole run judged. The top's late-event bit needed its read-data gates beside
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
| `make model` | the two Murphi models, with their seeded faults (outside CI) |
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
