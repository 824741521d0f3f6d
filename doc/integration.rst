Integration notes
=================

The integrator sits under the pixel sensor and takes its electron events from
the readout aggregator, which abuts it on the west. It counts them into eight
virtual detector masks per scan position and sends the counts east to the
host DMA on a 128-bit AXI4-Stream. A slow register port on the north edge
configures it. These notes give what the chip around it must provide and what
it will receive. Ports and registers are in Interface, and the design and its
derivations in Specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - west edge
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - north edge, register channel

The two clocks are asynchronous and need no phase or frequency relation.
Both must run while either reset is low, because the resets act through
synchronizers. The host may stop ``reg_clk`` between accesses, with
``reg_req`` and ``reg_ack`` both low, and the block keeps working. The block's clock trees start at its pins, and the chip's tree
only has to deliver each clock to its pin.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous, active
low and independent. Their minimum lengths are in Interface (Resets), and
Specification (Resets) derives them in cycles of both clocks. The chip can
tie them together or drive them apart.

* After every core reset the block clears its accumulators, which takes 128
  ``clk`` cycles plus the reset synchronizer. ``lane_ready`` stays low and
  ``STATUS.clearing`` is set until then.
* A core reset drops all words and counts in flight and returns each
  register, including ``REGION`` and the binning registers, to its reset
  value. The region map and its staging register keep their contents.
* A core reset withdraws a result beat that was offered and not yet taken,
  which the AXI4-Stream rules otherwise forbid. The result sink must be
  reset with the core, or discard a position of which it has only beat 0.
* A register-port reset alone leaves the core and the traffic running.

Lanes
-----

Each lane is a valid/ready interface of 48-bit words on ``clk``, with the
aggregator's side budgeted at 380 ps in both directions. Each input is
assumed to be driven by a ``BUFx2_ASAP7_75t_R``, and ``lane_ready`` to carry
3 fF. ``lane_ready`` is a flop output and may fall in any cycle, so the
aggregator must hold its word until it is taken.

The aggregator must keep these rules (Interface, Lane words):

* Each lane sends no event more than 512 positions past its own marker
  pointer (Interface, Source rule). An event at or before its pointer is
  late: it is dropped and counted. A lane can then wait for
  closed positions to drain, but the window cannot deadlock under this rule.
* Markers on a lane are cumulative and in tag order. A quiet lane must still
  send markers, because a position closes only once every lane has marked
  it.
* A repeated or backward marker is counted as an error and ignored.

A lane also stalls when its next marker lies 32768 or more positions ahead of
the window base. A quiet lane cannot run half the tag range ahead while
the result sink is held off.

Results
-------

Results leave on the east edge as two beats a position, with the host's side
budgeted at 500 ps and 10 fF on each output. With ``res_tready`` held high,
positions leave at one in 9 cycles in Rev A and one in 10 in Rev B. The
sustained workload needs one position in 64 cycles, about 7 and 6.4 times
less. Back-pressure on ``res_tready`` first holds drains and, once the
window is full, stalls the lanes. No count is lost to it.

Register port
-------------

The register port enters on the north edge, between the two northern slices,
with a 5 ns budget against ``reg_clk`` on the host's side. It is a
four-phase request and acknowledge handshake, and all crossings into
``clk`` is inside the block.

Bring-up and scans
------------------

After power-up, with both resets held for their minimum lengths, and again
after every core reset, software must:

#. Wait for ``STATUS.idle``, which rises once the accumulator clear is done.
#. Write ``X_ORIGIN``, ``Y_ORIGIN``, ``BIN_SHIFT`` and ``REGION[0]`` to
   ``REGION[15]``.
#. After power-up only, load the whole region map, because the map has no
   reset. Each of the 1024 words is written as half 0 and then half 1, while
   no events are offered.
#. Write ``START`` with the first tag of the scan.
#. Set ``CONTROL.enable``, and let the sources start the scan.

A code with two equal valid labels is allowed and counts each event once.

Between scans, software waits for ``STATUS.idle`` and writes ``START`` again.
The sources must not offer a word of the new scan before the start write's
``reg_ack``. A word offered earlier may be judged against the old base, and
the tags of a new scan that starts below the old base would then be dropped
as late. A start write while the block is not idle is ignored.

After a core reset in mid-scan, the positions that had not drained are lost.
Software repeats the steps above, except the map, and the scan restarts from
a start write.

Scan
----

In ``shift`` (``scan_en`` high) both clocks run at 10 ns and each port has
30% of the period on the tester's side. All flops are on chains, and clock
gates pass the clock while ``scan_en`` is high. The block has seven chains,
on ``scan_in[6:0]`` and ``scan_out[6:0]``, one for each slice, one for the
front end and one for each clock domain of the top. Specification (Clocks,
modes and scan) gives their order.

No chain crosses between the clocks. The tester may drive the two shift
clocks independently. The chains of the finished Rev A layout hold the flops
below (``make check-spares`` walks them on each level's finished database).

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0
     - ``clk``, the top's own
     - 2,222
   * - 1
     - ``reg_clk``, the register port
     - 83
   * - 2
     - ``clk``, the front end
     - 2,758
   * - 3 to 6
     - ``clk``, one slice each
     - 2,931 each

Floorplan
---------

The block is a rectangle of 265.572 x 233.820 um (62,096 um2). Signal pins
are on M4 on the west and east edges and on M5 on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``lane_valid``, ``lane_ready``, ``lane_data``, ``clk``, ``rst_n``
   * - east
     - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``,
       ``res_tuser``
   * - north, between the northern slices
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``

``scan_en`` and chains 0 to 2 (``scan_in[2:0]``, ``scan_out[2:0]``: the top's
own two and the front end's) are on the west edge, south of the lanes. The
slices' chains 3 to 6 are on the east edge, at the ends of the band beside the
result pins, because from the west edge slice 2's scan output needed about
420 um of wire around the front end.

* A 40 x 40 um keep-out over the sensor's supply TSVs is centered a third of
  the way in from the west edge and halfway up, at (W/3, H/2), with a 2 um
  halo. It holds no cells, macros, routing or supply on any layer, and the
  chip must keep it clear too.
* The block routes signals on M1 to M7 and its supply mesh on M8 and M9, so
  nothing of the chip may be routed over it.
* Supply enters at bumps on a 40 um grid for each rail, with VDD and VSS
  offset by 20 um in x and y and none over the keep-out. Each bump lands on a
  16 um pad on the block's M9 straps.
* The block's static drop limit of 3% per rail is counted from those pads.
  Any drop in the chip above the bumps is outside it.
* The block has one supply domain (VDD, VSS). Its 20 SRAM macros draw 64 mW
  in the drop analysis, 3 mW for each of the 16 register files and 4 mW for
  each of the four 256 x 64 SRAMs.
* The whole block draws 196.9 mW at the typical corner in the sustained
  workload (sign-off power of top_route_r27, with each partition's own run),
  about 280 mA at 0.7 V. Spread over the 32 VDD and 29 VSS bumps that is
  about 8.8 mA and 9.7 mA a bump on average. The worst static drop is 1.44%
  of the supply (10.1 mV).

Hand-off views
--------------

``make handoff`` builds Rev A's views of every level from the finished
databases into ``build/handoff/rev_a``, and refuses a GDS other than the one
that the level's last whole sign-off run judged.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the finished layout of each level (``6_final.gds``); the top's merges
       the partitions
   * - LEF
     - abstract of each level, blocking M1 up to its highest routing layer
       over the whole outline, pins aside
   * - Liberty
     - timing model of each level at SS, TT and FF, each written in a session
       of its own from an SDC without a driving cell. The models carry no
       slew or capacitance limit on their pins: keep the slew at every input
       within the kit's 320 ps and the load on every output within 20 fF (the
       partitions' budget, about 80 um of wire and one repeater; a few front-end
       outputs are still ``BUFx2_ASAP7_75t_R``), and check both in flat timing,
       as the project's own flat run does for the partitions inside the top,
       whose SDC puts the 320 ps on the views' pins. Flat timing read one
       slice input path 44 ps slower than the slice's view does, so keep at
       least 45 ps more setup uncertainty on paths captured at a partition's
       clock pin, as the top's closing repair does
   * - netlist
     - final Verilog netlist of each level (``6_final.v``)
   * - SPEF
     - the flow's extraction of each level's finished layout
   * - SDC
     - the flow's SDC after the closing repair, and the ``func`` and
       ``shift`` constraints as written. The top's SDC after the closing
       repair carries the repair's 73 ps of setup uncertainty on the
       partitions' clock pins (``constraints/vdi_top_repair.sdc``)

Paths that touch an SRAM or a register file are timed on the kit's typical
view with a 10% derate, at every corner. Those figures, and the power of the
macros, which comes from the figures above rather than from a characterized
view, are estimates.

Revisions
---------

Rev B is a metal-only change on the second stepping. It keeps every cell and
every layer below M1 of Rev A, so the two revisions share their base layers,
outline, pins and supply. It changes two things:

* Each slice's read-port arbitration: an increment wins against a drain read
  until the drain has been decided (Interface, Accumulation rules). An
  uncontended drain takes one cycle more than in Rev A, and a back-to-back
  hot spot delays a drain by at most six cycles after that, so the drain
  reads at the latest in the eighth cycle after every bank has passed its
  fence.
* ``STATUS.late_event`` (bit 2), a sticky late-event flag, write one to
  clear (Interface, Registers). Rev A reads the bit as 0.

Rev B's own views are listed in the README with their state.
