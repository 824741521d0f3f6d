Specification
=============

The virtual annular detector integrator counts electron events from a pixel
sensor into eight virtual detector masks, one set of counts for each scan
position of a 4D-STEM acquisition. Events arrive on four readout lanes,
tagged with their scan position. Each event's binned pixel is looked up in a
region map, which gives up to two of the eight mask labels, and those counts
of the event's position are incremented. Once every lane has marked a
position's dwell complete, its eight 32-bit counts leave on a 128-bit
AXI4-Stream and its slot is cleared.

The block is built in ASAP7 at 1.06 GHz (0.943 ns at SS, 0.63 V, 100 C) in
three levels. What is seen at the ports and registers is given in Interface,
and this document does not repeat it.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells (estimate)
     - Own cells (first synthesis)
     - Macros
     - Utilization
   * - ``vdi_top``
     - 1
     - 10,000
     - 8,783
     - none
     - no target (own logic regions only)
   * - ``vdi_frontend``
     - ``u_frontend``
     - 18,000
     - 14,492
     - 4 x ``fakeram_256x64``, single port
     - 47%
   * - ``vdi_slice``
     - ``u_slice0`` to ``u_slice3``
     - 19,000 each
     - 24,862 each
     - 4 x ``fakeregfile_128x64``, 1R1W, each
     - 54%

The estimates add up to about 104,000 placed cells and 20 macros, and the
first synthesis to 122,723. The slice is placed four times from one master.
The merge-queue depth per bank (``MERGE_DEPTH``) is the sizing parameter. It
was planned at 32 and may be set from 16 to 48. The first synthesis gave
46,577 slice cells at 32 and 24,862 at 16 (runs ``slice_synth_d32`` and
``slice_synth_d16``), about 340 cells an entry, so ``MERGE_DEPTH`` is 16, the
smallest accepted depth. Each of the 16 queues holds 16 entries of 19 bits
with a slot compare, a coalescing adder pair and a four-way insert select,
which is why the slice stays 31% above its estimate. The cell counts are
estimates, not bars, and the sizes above replace them for floorplanning.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Corners
     - SS, 0.63 V, 100 C for setup and hold, FF for hold as well, 5% OCV
   * - Core clock ``clk``
     - 0.943 ns (1.06 GHz) in ``func``, 10 ns in ``shift``
   * - Register clock ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - Clock uncertainty
     - setup 28 ps, hold 8 ps
   * - Lane ports
     - 380 ps outside the block, inputs and outputs
   * - Result ports
     - 500 ps outside the block, inputs and outputs
   * - Register port
     - 5 ns outside the block, against ``reg_clk``
   * - Every port in ``shift``
     - 30% of the 10 ns period
   * - Port drive and load
     - inputs driven by ``BUFx2_ASAP7_75t_R``, 10 fF on results, 3 fF on
       other outputs
   * - SLVT cells
     - at most 32% of cells
   * - Utilization
     - slice 54%, front end 47%
   * - Channels between partitions or to the core edge
     - at most 12 um
   * - Routing layers
     - partitions M1 to M6, top M1 to M7, supply mesh M8 and M9
   * - Static IR drop
     - 3% of the supply per rail, 2.25% to the top and 0.75% to each partition
   * - Spare cells
     - about 2% of cell area per level, a full set within 25 um of every cell
   * - Event latency
     - accumulator write within 14 cycles of acceptance, without contention
   * - Throughput
     - four lane words a cycle with no stall on the sustained workload

Utilization is the placed standard-cell area (logic, buffers, taps and
spares, without fill) divided by the core area less the macro area.

Events and positions
--------------------

The rules for events, markers and the window, as seen on the lanes, are in
Interface (Lane words). Inside the block they are kept as follows.

* The window base B is the oldest position not yet drained. The window
  holds 512 positions.
* Position t lives in slice ``t[1:0]`` at slot ``t[8:2]``. Consecutive
  positions use different slices. The slot map stays unique across the 16-bit
  tag wrap because 2^16 is a multiple of 512.
* The drain controller owns B and advances it once a drain's second beat is
  in the result buffer, before the beats leave on the stream. The tracker
  and the ingress units work from a copy that lags by the latency of the
  tracker's links. A lagging B can only stall a lane longer. It never lets a
  late event in, because a drained position is closed, so each lane's
  pointer has passed it and the pointer test drops the event.
* The half-range test of d alone cannot tell late from new for an event
  32768 or more past B. A pointer can stand up to B + 32767, so the lane's
  own events up to 512 past it can lie up to B + 33279. The ingress therefore
  takes an event with d of 32768 or more as newer than the window, and stalls
  it, when it lies 1 to 512 past its own lane's pointer, and as late
  otherwise. Such an event is newer than every drained position, and B
  reaches the lane's pointer + 1 without any word of that lane.
* A marker is never held by the window while ``(T - B) mod 2^16`` is below
  32768, however far past B + 511 it lies. A valid marker at 32768 or more
  stalls its lane until B advances. This keeps all marker pointers within
  half the tag range of B, where the half-range compares are exact. A lane
  whose pointer is B - 1, which is what holds position B open, never meets
  this condition, so the stall cannot deadlock.
* Under the source rule of Interface the lane furthest behind stalls on an
  event only while closed positions wait to drain, at the drain rate of
  Throughput or while the sink holds off. Once they have drained, B reaches
  its pointer + 1 and every one of its events lies in the window, so the
  window cannot deadlock.

Pipeline
--------

An uncontended event reaches its accumulator write 12 cycles after the lane
skid register takes it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 1
     - top
     - lane skid register (``lane_ready`` is a flop)
   * - 2
     - top
     - marker detect, binning, window check, epoch stamp
   * - 3
     - front end
     - input register, write into the bank's lookup queue (bypass when empty)
   * - 4
     - front end
     - queue head to SRAM address and read
   * - 5
     - front end
     - SRAM data registered, code nibble selected, region table gives labels
   * - 6
     - front end
     - same-cycle combine, route by ``t[1:0]``, output register
   * - 7
     - slice
     - input register, split by bank (labels 2b and 2b+1 go to bank b)
   * - 8
     - slice
     - merge queue insert or coalesce (bypass when empty)
   * - 9
     - slice
     - bank read issued
   * - 10
     - slice
     - read data registered
   * - 11
     - slice
     - 32-bit add and forwarding mux, write data registered
   * - 12
     - slice
     - bank write

The requirement is 14 cycles, which leaves two. They are kept for a
register stage in the band between the front end and the slices, which
placement may need because those routes are up to about 190 um long. Such a
stage lies inside the completion fence.

A position's marker trails its last event by 16 cycles on the lane. The last
event is written in cycle 12 and its marker enters the skid register in cycle
17. The write leads by five cycles before the marker has even been
decoded. Uncontended traffic therefore never makes a drain wait. Under
contention the fence, not this lag, keeps the drain correct.

Front end
~~~~~~~~~

* The region map holds 128 x 128 codes of 4 bits in four banks, interleaved
  2 x 2 by ``{by[0], bx[0]}``. Each bank word holds 16 codes. The bank
  address is ``{by[6:1], bx[6:5]}`` and ``bx[4:1]`` selects the nibble.
* Each bank has a lookup queue of 8 entries. It takes up to four pushes a
  cycle, one from each lane, and issues one read a cycle. A full queue stalls
  only the lanes that push to it.
* The region table holds 16 codes of two optional 3-bit labels, in flops.
  When both labels of a code are valid and equal, the second is dropped at
  the table's output and the event counts once into that label. Without this
  rule four events of one position could reach 8 on one label, which
  overflows the 3-bit count of an entry.
* The combiner merges equal (position, label) pairs of one cycle into one
  increment of 1 to 4, and routes each entry to slice ``t[1:0]``. The
  entries of one bundle have different slots.
* An event whose code gives no label retires in the front end and is
  reported on ``ret_events``.

The SRAM has no write mask. A register write of half 0 of a map word only
loads a staging register, and the write of half 1 writes all 64 bits in one
bank cycle. That cycle, and a register read of the map, make the bank's
lookups wait for one cycle. The staging register has no reset and keeps its
value through a core reset.

Slice
~~~~~

* Bank b holds labels 2b (bits 31:0) and 2b+1 (bits 63:32) of all 128 slots.
* Each bank has a merge queue of ``MERGE_DEPTH`` entries ``{slot,
  increment_low, increment_high}`` in arrival order. An input that matches a
  queued slot adds into that entry. Other inputs take entries at the tail, up
  to four a cycle. An entry whose increment would overflow is closed and a new
  entry is taken.
* The slice takes a bundle (``inc_ready``, a flop) only while every bank's
  queue has room, that is fewer than ``MERGE_DEPTH`` - 6 - p valid entries
  with p inputs in the bank's input register. The bundle in the input
  register and the one taken in the next cycle can each add four entries
  before a newly admitted bundle inserts, and the head issues in at least two
  of those three cycles, because a drain read takes the read port for one
  cycle and one bank's drain reads are at least seven cycles apart. So all
  16 entries can hold an entry, and no input meets a full queue. Five held
  back would drop an input after a drain read in that window.
* The entry that issues in a cycle takes no input in that cycle, because the
  add would be lost as it leaves. A matching input then takes a tail entry or
  the bypass, and forwarding covers the two reads of one slot.
* The head issues one read-modify-write a cycle. The add and the forwarding
  mux close in cycle 11 alone. Forwarding covers the writes in cycles 11 and
  12 and a read of the address being written, because the register file
  returns the old word on a read during a write. Back-to-back increments to
  one count, as from a bright-field hot spot, therefore never read a stale
  word.
* A drain reads the four banks at one slot and writes the slot back to zero.
  The clear is a write in the same pipeline and is forwarded like any other.
* The read-port arbiter is a module of its own. In Rev A a drain read wins the
  read port against an increment.

Completion fence
~~~~~~~~~~~~~~~~

Contention can hold an event longer than the 16 cycles by which its marker
trails it. A drain therefore may not rely on the marker alone.

* Every accepted event carries a 2-bit epoch. The tracker counts the events
  in flight by epoch.
* An event retires when a slice's input register takes the entry that carries
  it, or when the front end drops it for having no label. The front end
  passes the event counts by epoch along with each bundle, and the slices
  and the front end report retirements on their ``ret_`` ports. Any register
  stage between the front end and a slice is therefore inside the fence.
* When a position closes, the current epoch is ended and the position records
  it. A closed position may start draining once the in-flight counts of its
  epoch and of every older one are zero.
* From its input register onward a slice itself holds the drain of a slot
  while any input, merge-queue entry or read-modify-write is for that slot.
* Four epochs are kept. While all four are open, closing waits. A late
  retirement report only delays a drain.

Drain and results
~~~~~~~~~~~~~~~~~

The tracker passes the drain controller a pointer to the newest position that
may drain. No handshake per position crosses the die. The drain controller
takes position B once that pointer has reached it and asks slice ``B[1:0]``
for slot ``B[8:2]``. The slice returns 256 bits as two 128-bit beats in
consecutive cycles and clears the slot. The drain controller sends a request
only when the result buffer can take both beats. The top sends beat 0
and beat 1 (with ``res_tlast``), both with ``res_tuser`` equal to the tag,
then advances B and returns it to the tracker.

Starting a scan
~~~~~~~~~~~~~~~

A start write of S, accepted while the block is idle, sets B to S and all
marker pointers to S - 1. It also sets the drain controller's pointer to
S - 1. The drain controller then ignores the tracker's pointer until the
tracker has confirmed the new start. The confirmation travels on the same
pipelined link as the pointer, so a pointer value from the previous scan is
never used. Without this, a pointer of 999 left from a scan of tags 0 to 999
would drain position 0 of the next scan at once, and its real events would
then be dropped as late. The start write's ``reg_ack`` waits for the
tracker's confirmation.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, asynchronous to ``clk``. Its registers and handshake rules are in
Interface (Register port).

The port's inputs are first captured in ``reg_clk`` flops, which the
register-port reset holds in reset. The captured request is synchronized into
``clk``. The core samples the captured write flag, address and write data only
after it sees the synchronized request, and the protocol holds them while the
request is high. The core performs the access, loads the read-data hold
register and raises its acknowledge, which returns through a synchronizer in
``reg_clk``. ``reg_ack`` and ``reg_rdata`` leave from ``reg_clk`` flops. The
``reg_ack`` flop follows the synchronized acknowledge, and the ``reg_rdata``
flops load the hold register at the edge at which ``reg_ack`` rises. The 5 ns
port budget is then an ordinary ``reg_clk`` path, and all crossings lie
inside the block.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - captured request
     - ``reg_clk``
     - ``clk``
     - two-flop synchronizer (``vdi_sync``)
   * - write flag, address, write data
     - ``reg_clk``
     - ``clk``
     - qualified by the synchronized request, stable while it is high
   * - acknowledge
     - ``clk``
     - ``reg_clk``
     - two-flop synchronizer
   * - read data
     - ``clk`` hold register
     - ``reg_clk`` output flops
     - qualified by the synchronized acknowledge, stable from before the
       acknowledge leaves ``clk`` until the request falls
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer (``vdi_reset_sync``)
   * - ``reg_rst_n``
     - pin
     - ``reg_clk`` and ``clk``
     - one reset synchronizer in each domain

The core-side handshake flops and the hold register are reset by the
register-port reset (its ``clk`` copy) and not by the core reset. Accesses to
``REGION`` and ``MAP`` go to the front end as a one-cycle ``cfg_req`` and
complete on ``cfg_ack``. All other registers are in the top and are performed
in one cycle. A start write and a map write raise the acknowledge only once
they have taken effect in the whole block.

Throughput
----------

Each lane takes one word a cycle. The front end's four banks each perform one
lookup a cycle. Four lookups a cycle pass when they fall in four different
banks. Each slice takes a bundle of up to four entries a cycle, and each bank
issues one read-modify-write a cycle.

The sustained workload offers a word on every lane in every cycle. The four
binned pixels of a cycle fall in four banks, and one lane in each cycle, in
rotation, carries the bright-field pixel. Tags come from the four oldest open
positions, which keeps each slice on one position at a time. A dwell lasts 256
cycles, and markers follow each position's last event by 16 cycles. One
position then closes in each 64 cycles, and each lane sends one marker for
it. Events alone therefore reach 4 x 63/64 = 3.94 a cycle. Because markers
travel in band, the throughput target is read as four lane words a cycle with
no stall. The testbench reports ``FIGURE lane_words_per_cycle`` against a bar
of 4.0, and ``FIGURE events_per_cycle`` beside it.

Positions drain at one in 9 cycles in Rev A and one in 10 in Rev B, empty
or counted, with ``res_tready`` held high (run record Drain rate). The drain controller requests the
next position only after the second beat of the previous one has been
captured, so the slice's read latency and the two beats add up in each drain.
The workload closes one position in 64 cycles, which leaves the output a
margin of about 7 times in Rev A and 6.4 times in Rev B.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - all three levels
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - the register port in the top only

The two clocks are asynchronous in both modes. ``clk`` enters on the west
edge. The top's tree runs along the band to the partitions' clock pins and is
balanced to each partition's insertion delay as its timing view gives it.
``reg_clk`` enters on the north edge and drives the register block only. The
SRAM clock pins hang on their partition's register tree, and clock gates
stay in the tree.

A clock gate's enable must settle before the gate's clock edge, which the tree
brings ahead of its registers, so no gate enable comes from a port with a large
outside delay. The result buffer is a ring of three entries. A beat is written
into the entry under a one-hot write pointer, through that entry's four clock
gates, whose enable is the capture flag and the pointer (both flops), and it
stays there until it is sent. The stream shows the entry under a one-hot read
pointer through an AND-OR. ``res_tready`` (500 ps outside) therefore reaches
only the read pointer, the three valid flags and the ``res_tvalid`` flop, each
through one gate and a select, and never a data register. While ``res_tvalid``
is low the data ports show the entry under the read pointer, which may be an
old beat. The entries hold their beats only while ``scan_en`` is low, because
their registers load at every edge of an open gate.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 10 ns). Every flop is scanned. The flow swaps flops to ``SDFHx*``
after floorplan and stitches the chains by location after global placement.
Clock gates are ``ICGx*_ASAP7_75t_R`` behind ``vdi_clock_gate`` with SE tied to
``scan_en``, so gated flops are clocked during shift. Each clock domain
has chains of its own and there is no clock mux. No chain ends on the first
stage of a synchronizer, because that flop can capture a changing input and
would put an unresolved value straight onto a scan output. Each partition
declares its single chain as ``scan_in`` and ``scan_out`` in its RTL, and its
LEF and RTL agree. The top joins them as follows.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Flops
   * - 0
     - the top's own ``clk`` flops
   * - 1
     - the top's own ``reg_clk`` flops
   * - 2
     - ``u_frontend``
   * - 3 to 6
     - ``u_slice0`` to ``u_slice3``

Top clock tree
--------------

``clk`` enters on the west edge, but most of the top's flops and every
partition's clock pin lie east of the front end, which the top can cross only
on M7 and only north to south. A wire from the west strip to the band
therefore runs up or down the strip, through the gap beside the front end,
down or up the channel and through a lane beside the keep-out. A tree built
on straight-line estimates loses its balance once the router takes that way,
so the top's tree is a trunk laid along that path and one tree for each area
that the trunk reaches.

Structure
~~~~~~~~~

* The trunk runs from the clock pin up the west strip to the nearer gap
  (north on the current outline), along the gap, down the channel, through
  the lane north of the keep-out and along the middle of the band to the
  eastern slices' clock pins. A ``BUFx16f_ASAP7_75t_L`` repeater stands every
  75 um of path, none in the lane over the keep-out, where no row runs, and
  one at the point of the path nearest each partition's clock pin.
* The top's flops are split into zones by the floorplan: the west strip, the
  two gaps, the band west of the keep-out with the channel, the band east of
  it up to the register channel, the band east of the register channel, and
  the register channel north and south of the band. Each zone has a root at
  the middle of its flops, fed from a trunk repeater in its own zone (the
  gaps from the west strip, the register channel from the band), two head
  buffers and below them a tree from the tree builder.
* A gate whose flops lie in two zones is copied for the second zone, with the
  same enable and test inputs. A copy with at most eight flops drives them
  itself and is an ``ICGx4_ASAP7_75t_R``.
* Clock gates are taken off the tree before it is built, because the tree
  builder puts them on a branch of their own with the hard blocks. Each gate
  is then hung on its zone's tree at the net, within 30 um, that lets its
  flops arrive with the zone's free flops, and a chain trims the rest.
* The partitions' clock pins are also taken off before the tree is built.
  Each hangs on the trunk through a ``BUFx12f_ASAP7_75t_L`` tap 2 um outside
  its pin, so that its registers (pin arrival plus the midpoint of the
  clock-tree paths in its slow view) arrive with the top's flops.
* ``reg_clk`` gets a root buffer fixed beside its pin and a tree from the tree
  builder. It serves 83 flops in the register channel and needs no trunk.

Alignment
~~~~~~~~~

Every zone and every partition is brought to one arrival at the slow corner
without derates. The target is set by the latest group as built, which is
the eastern slices: their tap hangs on the last trunk repeater and their view
adds its latency. A zone is delayed by a chain in front of its root, a gate or
a partition's tap by a chain in front of it. A chain is one trim buffer and
a number of ``BUFx2_ASAP7_75t_L``. The trim buffers are picked by their delay
at the slow corner at 1.4 to 2.9 fF, so that a group lands within about 3 ps
of its aim:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay counted, ps
   * - ``BUFx6f_ASAP7_75t_L``
     - 20
   * - ``BUFx4f_ASAP7_75t_L``
     - 23
   * - ``BUFx2_ASAP7_75t_L``
     - 24 in a chain, 27 as trim
   * - ``BUFx4_ASAP7_75t_L``
     - 31
   * - ``BUFx2_ASAP7_75t_R``
     - 34

The chain's cells stand along the path from the tap to the group, so a long
tap is driven in steps. The balance is iterated up to five rounds with the
placement estimate, and each gate ends at the tap and chain that came
closest. Delay is only added, so the latency of the whole tree is set by the
eastern slices: about 540 ps at the slow corner in the trial below.

Slew by construction
~~~~~~~~~~~~~~~~~~~~

The limit is 60 ps at every clock pin at the typical corner. The tree is
sized for it at the slow corner, from the slow Liberty tables at 20 ps input
transition and the platform's wire figures (M6 0.176 fF/um and 11.9 ohm/um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Load
     - Output transition at SS
   * - Trunk repeater ``BUFx16f``
     - 75 um of M6 (13.2 fF), the next repeater and at most two taps or
       chains of 2.3 fF each, at most 20 fF
     - 23 ps from the table (25.7 ps at 23 fF); the wire's own delay of about
       8 ps adds about 18 ps at the far end, so about 30 ps
   * - Leaf ``BUFx16f``
     - at most 24 flops (0.46 fF each, 11 fF) within 20 um, about 12 fF of
       wire, 23 fF
     - 26 ps, and about 15 ps more at the far flop over M2 and M3
   * - Upper tree levels
     - as the tree builder chooses
     - characterized to at most 35 ps
   * - Partition tap ``BUFx12f``
     - a clock pin of 13.6 fF and 2 um of wire
     - 18 to 30 ps (17.8 ps at 11.5 fF, 29.6 ps at 23 fF)
   * - Gate ``ICGx1``
     - the first buffer of its tree, 2.3 fF
     - 46 ps at 2.9 fF
   * - Chain ``BUFx2``
     - the next chain cell or the group's input, at most 2.3 fF
     - at most 38 ps

At the typical corner the same tables give about 70% of these figures.

The tree builder does not always keep a leaf within its clusters' 20 um: a stray flop joins a
leaf only within 25 um of the leaf's driver, and after the tree a leaf with a register more
than 40 um from its driver, or with a register over 45 ps at the slow corner on the placement
estimate, is split, a copy of its driver taking the far registers (``LEAF_SPLIT_UM``,
``LEAF_SLEW_PS``). A trial without the split failed the 60 ps at TT by 2.3 ps on a spare flop
hung 66 um from its driver; r27 split three leaves and read 41.6 ps at TT. Since r30 the
tree builder's dummy loads (``clkload*``) and the clock gates that the gate stage moves later
no longer mark a leaf as a branch, because r29 and r30 missed the 60 ps at TT (66.2 and
63.5 ps) on leaves that ran 73 and 69 um and that the split had passed over for that reason.

Clock trim
~~~~~~~~~~

The groups are aligned at the slow corner. The small zones of spare flops in the gaps hang on
long chains of delay buffers, and such a chain scales between the corners unlike the rest of
the tree, whose delay is more wire. After the closing repair, ``flow/vdi_top/clock_trim.tcl``
times the finished top at SS and at FF, each in a session of its own, with the flow's
extraction and the SDC's derates, and swaps delay buffers (``clock_delay_*``) over at most 16
flops from LVT to the RVT twin of the same footprint, which moves no cell and no wire. Each
swap is the one that most lowers the larger of the two spreads' excess over 44 ps (the 47 ps of
``make clock-tree`` less 3 ps); a swap adds 5 to 10 ps at SS and 2 to 3 ps at FF. The trim only
delays early flops, so it cannot mend a late group: on r33 it swapped four buffers and left
49.7 ps at SS and 49.1 ps at FF (pending list).

Clock routing
~~~~~~~~~~~~~

Every clock net carries the non-default rule ``CLOCK_SPACED``: twice the
spacing on M4 to M7 at the default width, and the default rule on M1 to M3,
where the leaves meet the flops' pins. The global router takes nets with a
non-default rule first (FastRoute's net order in OpenROAD's source), and
routes the clock nets above the leaves on M5 to M7 only. The tree is built and
timed with the figures of M6.

Spread bar
~~~~~~~~~~

Port skew at the top is held to 5% of the 943 ps period, 47 ps from the mean
clock arrival of the flops at every corner. If the top's flops of a clock,
gated or not, arrive within 47 ps of each other, every one lies within 47 ps
of their mean, whichever of them stand on port paths. ``make clock-tree
LEVEL=vdi_top`` measures that spread on the routed database and its
extraction, in both modes at the slow and the fast corner, and fails above
47 ps. The bar is ``spread_limits`` in ``scripts/clock_tree.tcl``. The same
tree serves the shift mode, so the bar is the same there.

Hold
~~~~

After the tree the flow reads the SDC again with the tree built and repairs
setup and then hold, at the fast corner for hold, with 18 ps over the SDC's
8 ps, as the partitions do.

Figures
~~~~~~~

The trial ``top_clock_t10`` built the tree on the placed top of run r13 with
the partitions' finished views; no routed database of it exists. Arrivals
carry the SDC's derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - After global routing (estimate)
   * - Top flops at SS, min / mean / max
     - 550.2 / 562.6 / 573.8 ps
     - 567.6 / 589.7 / 610.3 ps
   * - Spread of the top's flops at SS / TT / FF
     - 23.6 / 38.4 / 48.8 ps
     - 42.7 / 62.0 / 77.7 ps
   * - Port registers from the mean at SS / TT / FF
     - 11.5 / 19.9 / 25.5 ps
     - 21.6 / 31.7 / 38.4 ps
   * - Largest clock-pin transition at TT
     - 45.8 ps
     - 64.5 ps, 3 pins over 60 ps
   * - Partitions' registers less the flops' mean at SS
     - -12.8 to -10.2 ps
     - -29.3 to -11.7 ps

The spread grows from the slow to the fast corner because the west strip's
zone is delayed by a chain of cells, while the band's zones wait on the
trunk's wire, which does not speed up with the cells. On this trial the bar of
47 ps is therefore missed at the typical and fast corners after global
routing, and the partitions' offset moves by up to 22 ps between corners for
the same reason. Feeding the west strip's zone over as much wire as the
band's, or aligning at the fast corner as well, is the next step.

Floorplan
---------

The floorplan is a spine. The front end stands at the west. The four slices
stand two north and two south of a band through the middle of the die, each
facing the band with its ports. The keep-out over the sensor's supply TSVs
sits in the band's west end. x runs east and y north, with W and H the die
width and height.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Content
   * - west strip
     - x 0 to 14, full height
     - lane pins, ``clk`` and ``rst_n`` pins, ingress, tracker
   * - ``u_frontend``
     - x 15 to at most W/3 - 24, y 12 to H - 12
     - SRAMs stacked on its west edge (MY, pins east), logic east of them,
       ``lk_`` and ``ret_events`` on the west edge, ``inc_`` and ``cfg_`` on
       the east edge
   * - band
     - east of the front end, y H/2 - 32 to H/2 + 32
     - keep-out at the west end with a 10 um routing lane north and south of
       it, top logic east of it
   * - keep-out
     - 40 x 40 centered at (W/3, H/2), 2 um halo
     - no cells, macros, routing or supply on any layer
   * - band east of the keep-out
     - to the east edge
     - drain controller, drain mux, result buffer, register block and its
       crossing, result pins on the east edge
   * - ``u_slice0``, ``u_slice2``
     - north of the band, west to east
     - R0, ports on the south edge
   * - ``u_slice1``, ``u_slice3``
     - south of the band, west to east
     - MX, ports on the north edge
   * - register channel
     - between ``u_slice0`` and ``u_slice2``
     - register port pins on the north edge, routed south to the band

In the slice, banks 0 and 1 stand on the west edge (MY) and banks 2 and 3 on
the east edge (R0). Each pair is stacked and flush with the edge, with the
macro pins facing the logic between them. Each bank's merge queue and
read-modify-write pipeline sits beside its macro's pins. The ports are on the
south edge between the macros, in the eastern part of that edge (see Routing
lanes below).

The front end's east edge stays at W/3 - 24 or further west, so the
keep-out's halo never touches it. M7, the only top layer over a partition, is
vertical. The tracker's links to the band (retirement reports in, the drain
pointer out, the base back) therefore pass through the 12 um gaps north and
south of the front end. Their latency only delays drains, with the start rule
above.

Die margins
~~~~~~~~~~~

The core ends 1.08 um inside the die, and the slices stand on the core's
north and south edges. Before global routing the top puts an obstruction on
M1 to M6 over the die margin along the slices' outer edges (the south margin
from ``u_slice1``'s west edge to ``u_slice3``'s east edge, and the north
margin over each north slice) and over the east margin beside the slices
(``flow/vdi_top/route_prepare.tcl``). In top_route_r28 three nets ran along
those margins on M2, one of them 99 um under ``u_slice1``, and up the gap
between the south slices, where their repeaters stood far from every spare
set. The north margin between the north slices (the register port's pins),
the west margin (the lanes' pins) and the east margin beside the band (the
result pins) stay open. With the margins closed, the top's global routing
keeps 20% of each layer's tracks in hand instead of 25%, because the lanes
beside the keep-out then carry those nets too.

Die outline
~~~~~~~~~~~

We take a mean placed cell area of 0.15 um^2. This is an estimate. It assumes
that about a fifth of the cells are scan flops (``SDFHx1``, 0.36 um^2) and
that the rest average about 0.10 um^2, and it includes buffers, taps and
spares. Each partition's core area is then its cell area over its
utilization, plus its macro area.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells
     - Cell area
     - Over utilization
     - Macros
     - Core area
     - Shape
   * - ``vdi_slice``
     - 19,000
     - 2,850 um^2
     - 5,278 um^2 at 54%
     - 4 x 8.36 x 33.6 = 1,124 um^2
     - 6,402 um^2
     - 84 x 76 um
   * - ``vdi_frontend``
     - 18,000
     - 2,700 um^2
     - 5,745 um^2 at 47%
     - 4 x 16.72 x 42.0 = 2,809 um^2
     - 8,554 um^2
     - 41.5 x 206 um
   * - ``vdi_top`` own
     - 10,000
     - 1,500 um^2
     - no target
     - none
     - west strip and band
     -

The outline follows from these shapes.

* The slice holds two register files stacked on each side (67.2 um). We
  make it 76 um tall, which leaves 8.8 um for halos and rows beside the
  stacks, and so 84 um wide. Two slices, the 64 um band and two edge
  gaps of 7 um give H = 2 x 76 + 64 + 14 = 230 um.
* The front end spans y 12 to 218 (206 um). It is then 41.5 um wide and its
  east edge lies at x = 56.5. The rule x <= W/3 - 24 then needs W of at least
  242 um.
* East of the front end lie an 8 um channel, two slices with an 11 um
  register channel between them, and an edge gap: 56.5 + 8 + 84 + 11 + 84 =
  243.5 um, which gives W = 250 um with a 6.5 um gap at the east edge.

The die is therefore about 250 x 230 um (57,500 um^2). The partitions take
34,100 um^2 of it. Each 0.01 um^2 on the mean cell area moves a slice by
about 350 um^2 and the front end by about 380 um^2. The outline is fixed at
the first synthesis, from its cell counts and mean cell area.

At W = 250 and H = 230 the places are as follows.

* Keep-out x 63.3 to 103.3 and y 95 to 135, halo x 61.3 to 105.3 and y 93
  to 137. The front end's east edge at 56.5 is 4.8 um from the halo.
* Band y 83 to 147, routing lanes y 83 to 93 and y 137 to 147.
* ``u_slice0`` x 64.5 to 148.5, ``u_slice2`` x 159.5 to 243.5, both y 147
  to 223. ``u_slice1`` and ``u_slice3`` at the same x, y 7 to 83.

Channels
~~~~~~~~

Every gap between partitions, or between a partition and the core edge, is at
most 12 um. At the outline above the gaps are 8 um (front end to the western
slices), 11 um (the register channel), 12 um (front end to the north and
south edges), 7 um (slices to the north and south edges), 6.5 um (slices to
the east edge) and 1 um (west strip to the front end). The slices abut the
band. The band and the west strip
hold top logic and are not channels.

Routing lanes
~~~~~~~~~~~~~

The lanes north and south of the keep-out are the tightest part of the
floorplan. Each is 10 um wide, with about 208 M4 and 156 M6 tracks (364 in
all). M2 carries the cell rails, M8 the supply mesh, and the odd layers are
vertical. Each lane carries two increment bundles of 142 wires and two
slices' retirement reports of 12. That is 308 wires, about 85% of its tracks.
To keep it there:

* The western slices' ports sit east of the halo, so that their drain buses
  do not enter the lane. In the slice master the ports run along the south
  edge from local x 53 um to 2 um short of the east edge, under the eastern
  register files, which end 16 um above that edge. They stand two M5 tracks
  apart, because neighbouring pins one track apart shorted.
* No row runs through a lane over the keep-out's x range, so that the lanes
  hold no cell and their M2 tracks are left to the wires that pass.
* The front end's ``ret_events`` and ``lk_`` ports are on its west edge,
  facing the west strip.
* ``cfg_`` and the tracker's pointer and base links run in the edge gaps and
  the channels, not in the lanes.
* No M6 supply strap runs along a lane. Cells in a lane are fed from M5.

These figures are estimates from the port widths. With the top's cells in
the lanes, a global route of the placed top overflowed by 25,442 there, and
with the rows cut it routed with no overflow, at the 64 um band.

Wires across the front end
~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end blocks M1 to M6 over its whole 35.4 x 208.4 um, and M7 above it runs north and
south only, so no top wire crosses it from west to east. A wire from the west strip to the band
runs up or down the strip, through the 11.6 um gap north or south of the front end, along the
8 um channel east of it and, to pass the keep-out, through the routing lane on that side. From
the middle of the strip to the band just east of the keep-out that is about 300 um, against
40 um as the placer and the placement estimate see it. The top is built so that only designed wires
make that trip.

* The ingress, the tracker, the core reset synchronizer, the port buffers of the west edge and
  the west end of each link are fenced into the strip during global placement. The west end
  is the last stage of the settings, start and base links and the first stage of the pointer
  and count links. The retirement link's single stage stays beside the slices, because the
  tracker registers its output again. Every other cell is kept out of the strip. The rows
  hold the strip's cells at about 40%, but the placer takes 1,951 um^2 of the strip as fixed
  and reckons it at over 90%, so the top's global placement runs without the pin-density
  adjustment, which would add 12% and stop it above 100%.
* The fence is lifted before the first repair, so that the buffers which the repairs and the
  clock tree add in the strip stay there.
* Every signal net that still has pins facing each other across the front end, level with it,
  keeps its driver's side as it is. Its loads on the other side get a tree of their own, whose
  top is reached by a chain of repeaters along the path above, one of them in the middle of
  the gap. The chain's repeaters (BUFx6f) are at most 60 um apart. A stage of repeater and
  wire takes about 40 ps at the slow corner, so a chain from the middle of the strip into the
  band east of the keep-out takes 200 to 290 ps. The spacing was not varied.
* No repeater stands on a partition or in the lanes over the keep-out, which have no rows.
  The wire leaving the repeater in the gap is marked do-not-touch, so that no repair removes
  that repeater and joins the two sides into one estimated straight wire.

The scan enable (2,239 pins), the core reset (675 pins) and the two port resets are built as
trees from the floorplan before the clock tree, not left to repair. The scan enable is held at
0 in func mode, so the stock repair would never buffer it. Each net gets a tree on each side of
the front end. Loads are split along their longer span until a group holds at most 24 pins
within 20 um (a BUFx4f leaf), then 8 groups within 60, 120 and 400 um (BUFx6f). The tree on the
driver's far side hangs on a spine chain.

Wires at the partitions' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' timing views carry no slew or capacitance limit on their pins, so the top's
stock repair never buffers a net that ends at a partition, however long it is, and the top's
own timing read such a net through the view's tables. In the top of r18 the front
end's port buffers (BUFx2) drove up to 220 um of wire to the east slices: the views read those
paths as met, while the flat timing of the whole chip read 1,196.8 ps of slew at a slice's
input against the kit's 320 ps, 498 pins over the limit, and setup 128.2 ps short on 15 of
them.

Part of the cause was the partitions' budget: their SDC set 3 fF on every output, so each port
buffer was sized for no wire at all, where the band gives it 20 to 80 fF over 60 to 220 um. The
design as built since r27 (top route record, "r27") answers it at both levels:

* Every partition output is budgeted at 20 fF, the load of the 80 um of wire that the top allows
  before its first repeater (80 um at the platform's 0.173 fF/um, a quarter more for detours,
  one repeater's input). The front end then sizes up the port buffers of the paths that need it
  (226 of its 560 increment outputs are BUFx5 or BUFx6f) and keeps BUFx2 where the budget is
  met at that load.
* Every other signal net that ends at a partition's pin and runs more than 80 um along the
  spine's path gets repeaters (BUFx6f at most 60 um apart, outside the partitions and the
  keep-out's span) from the floorplan, before the first repair, and the repair buffers of
  global routing that land on a partition are moved off it before each legalization.
* The top's SDC puts the kit's 320 ps slew limit on every pin of the top, the views' pins too,
  so the top's repairs and its own timing judge the wires into and out of the partitions.
* Slew and capacitance are repaired again on the final global route, and the top's closing
  repair runs twice, because a net that a repair routes again can come out round a slice.
* The second closing repair times every path captured at a partition's clock pin with 45 ps
  more setup uncertainty (73 ps), because the slice's view read an increment path into it 44 ps
  better than flat timing did (r27: +41.6 against -2.4 ps).

With that, flat timing of r28 passes at SS and FF in both modes: setup +14.0 ps, hold
+12.9 ps, and no pin over the kit's slew or capacitance limit. The flat run stays the check of
the paths between the levels.

The rule that verification needs is this: after placement no signal net may have pins west of
the front end and pins east of it that both lie within its height. The clock tree must follow
the same rule, which it does not yet do (run record Top nets across the front end, section
What still fails).

Power and IR drop
-----------------

Standard-cell rails are on M1 and M2. Each partition has M5 and M6 straps at a 5.4 um pitch
with its supply pins on the M6 straps, and M5 crosses the SRAMs' M4 supply rails with a via
at every crossing. In the front end one more M5 strap pair stands on the first sites of the
rows beside the SRAM stack. The top has M7 straps at a 2.7 um pitch for each rail, with via
stacks down to the partitions' M6 pins and to its own M5 and M6 straps, and an M8/M9 mesh
over the die with a strap of each rail every 8 um (1.6 um wide). The mesh has a hole over
the keep-out.

Supply enters at bumps on a 40 um grid for each rail, with VDD and VSS offset by 20 um in x
and y, and none over the keep-out. Each bump is a 16 um pad on the M9 straps. The drop
analysis feeds each rail at 15 points of every pad (five on each of the three straps that
the pad covers), which ``flow/vdi_top/bumps.tcl`` writes into the top's sign-off
configuration from the floorplan outline.

Budget
~~~~~~

The static drop limit of 3% per rail is shared between the levels, because a cell's drop is
the top's drop to the partition's pin plus the partition's own. The analysis runs at the
typical corner, 0.7 V, with the power of the sign-off workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Power in the analysis
   * - ``vdi_top``
     - 2.25%
     - 15.75 mV
     - 199 mW for the chip, 284 mA per rail
   * - ``vdi_frontend``
     - 0.75%
     - 5.25 mV
     - 35.2 mW (frontend r14)
   * - ``vdi_slice``
     - 0.75%
     - 5.25 mV
     - 39.3 mW each (slice_route_r10)

The top's own logic draws about 6.6 mW of the chip's 199 mW. The keep-out takes four VDD
bumps and one VSS bump, which leaves 32 VDD and 29 VSS bumps, about 8.9 mA and 9.8 mA a
bump on average.

Note that in the analysis a partition's current enters at the middle of each of its M6 pins,
not beneath its cells (the currents of the r13 analysis show it). In a partition's own
analysis the M6 pins are the sources, so its figure covers M5 and below. At the top, each
slice pin carries about 3.5 mA on average from its middle to the nearest M7 vias, and that
run belongs to the top's share.

Top
~~~

From a bump to a slice pin the drop has four parts.

* Pads and mesh. Per rail each mesh layer is 20% metal, so with 0.401 ohm per square it acts
  as a sheet of about 2.0 ohm per square in its own direction. Over a slice a 40 um bump
  cell draws about 11.2 mA. For a uniform load fed at a pad of the same area as the 16 um
  pad, a circular cell of equal area gives (I R / 2 pi)(ln(b/a) - (1 - a^2/b^2)/2) with b =
  22.6 um and a = 9.0 um, that is about 1.8 mV. The analysis reads 3.1 to 4.2 mV, because
  each slice's 56 mA arrives on one line down its middle, 13 to 27 um from the nearest bump
  columns. In this part the slices beside the keep-out read about 0.6 mV more than the
  eastern ones, which is what the hole costs them at the 2.7 um M7 pitch (0.1 mV at 10.8
  um). Feeding each pad over its whole overlap with the straps instead of at 15 points
  lowers the drop by only 0.3 mV, and a 2.0 um mesh, the widest that M8 allows, moved the
  worst slice by 0.1 mV, so neither is used.
* M8, its vias and M7 to the pin's via, about 1.6 mV.
* The run along the M6 pin from its middle to the nearest M7 via. At an M7 pitch p for each
  rail the run is at most p/2 to either side, and the two sides in parallel give
  (0.38 / 0.288) x p/4 ohm, which at 2.7 um is 0.89 ohm, or 3.1 mV at 3.5 mA.
* The M6 to M7 via. Each array has six cuts of 8.2 ohm, because its cut pitch (0.34 by
  0.08 um) follows the deck's cut spacing. That is 1.37 ohm, or 0.69 ohm for the two vias
  either side of the middle, about 2.4 mV.

The last two parts together come to at most 5.5 mV at 2.7 um, and the analysis reads 4.3 to
4.8 mV. At the earlier 10.8 um pitch the middle of the slices' pins lay 4.4 to 6.4 um from
the nearest VSS vias, and these parts read 14.6 mV.

.. list-table::
   :header-rows: 1

   * - VSS drop at ``u_slice1``
     - M7 at 10.8 um (r13)
     - M7 at 2.7 um (top_ir_r13_m7)
   * - Pads and M8/M9 mesh
     - 3.3 mV
     - 4.2 mV
   * - M8, M7 and their vias
     - 1.8 mV
     - 1.6 mV
   * - M6 pin run and M6 to M7 vias
     - 14.6 mV
     - 4.3 mV
   * - Total
     - 19.7 mV (2.81%)
     - 10.1 mV (1.44%)

The parts were split by rerunning the sign-off's analysis with every M9 strap, and then every
M7 strap, made a source. Run top_ir_r13_m7 is ``signoff run --only ir`` on a copy of the
top's r13 closing-repair database with the grid rebuilt and not routed again, so its wires
were not checked against the new straps. It reads 1.44% of VSS at ``u_slice1`` and 1.30% of
VDD at a BUFx24 on the first sites of a row beside the front end's halo (53.4, 110.4).

Partitions
~~~~~~~~~~

A partition's drop is set where its rails end far from a strap and where its SRAMs draw
their current. In the front end the rows beside the SRAM stack begin at the macros' 2 um
halo, 3.1 um short of the next strap pair, and a BUFx24 clock buffer there read 5.45 mV
(0.78%) of VSS in frontend r14. The extra strap pair on those sites, and straps 0.1 um
further west so that the pair at the SRAMs' east edge takes a via on every M4 rail, give
2.64 mV (0.38%) on both rails in the sign-off's analysis of r14 with the grid rebuilt
(frontend_ir_r14_grid, an estimate until the rerun). The SRAMs' own pins are then the worst
nodes. In the slice the register files' pins are the worst nodes, at 4.91 mV (0.70%) of VDD
in slice_route_r10.

Spare cells
-----------

Every level carries spare sets for metal-only ECOs. A full set contains 2 NAND2x1, 2 NOR2x1,
1 AOI22x1, 1 OAI22x1, 1 XOR2x1, 2 INVx1, 1 BUFx2, 1 TIELOx1 and 2 SDFHx1 in the primary Vt.
It takes 1.7496 um^2 (6.48 um of cell width in 0.27 um rows) and stands in three abutting
rows, 2.214 um (41 sites) wide and 0.81 um tall. The tie cell drives every gate input and
both flops' D. The flops are connected to the ungated ``clk`` net before the tree is built, so
the tree builder hangs them on ordinary leaves, and they are spliced into the scan chain behind
the nearest stitched flop, whose scan enable they share. The spare stage runs in each level's
placement, after resizing and before detailed placement.

Rules
~~~~~

The rules below are judged on the finished database of each level (the closing repair's
``6_final.odb``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Spare share of the cell area
     - about 2%, accepted from 1.8% to 2.5%
   * - Reach
     - every logic cell within 25 um (Manhattan) of the farthest member of a full set
   * - Sets beside ``u_arbiter`` (slice) and ``u_regs`` (top)
     - 2, every member within 10 um of the centre of the instance's cells
   * - Spare flops
     - on the ungated ``clk`` tree and in a scan chain
   * - Spare inputs
     - tied to the set's tie cell

The cell area is the one of the utilization: logic, buffers, taps, end caps and spares,
without fill. Fill must be left out because the router's fill takes about a third of a
finished partition's rows and far more at the top. Taps and end caps count in the area, but a
set does not have to reach them.

Sizing
~~~~~~

The clock tree, hold repair and setup repair add cells after the spare stage, so the count is
derived for the finished block. With A the cell area at the resized placement without taps,
T the tap and end cap area, g the growth of A to the finished block, a = 1.7496 um^2 a set
and s = 2.1% the share aimed at, the share rule needs

.. math::

   N_{share} = \left\lceil \frac{s}{100 - s} \cdot \frac{A g + T}{a} \right\rceil

sets. The aim of 2.1% lies inside the accepted band with room for a growth that is 10% off
either way. The growth g was measured from the resized placement to the closing repair of the
last full run of each level and rounded up to the next 0.05.

.. list-table::
   :header-rows: 1

   * - Level
     - A at placement, um^2
     - A finished, um^2 (spares out)
     - Measured g
     - g used
   * - ``vdi_slice`` (slice_route_r10)
     - 3,696.9
     - 4,200.7
     - 1.136
     - 1.15
   * - ``vdi_frontend`` (frontend_route_r14)
     - 2,050.9
     - 2,521.9
     - 1.230
     - 1.25
   * - ``vdi_top`` (top_route_r13)
     - 1,890.5
     - 2,525.6
     - 1.336
     - 1.35

Note that the top's growth comes from a run that misses setup by 1 ns and carries 357 um^2 of
hold buffers. A top that closes timing will grow less, and its share will come out higher.

Placement
~~~~~~~~~

We place sets in three passes:

* Two sets are placed at the free spots nearest the centre of ``u_arbiter``'s cells in the
  slice and of ``u_regs``'s cells at the top. Rev B takes the arbiter's three wait-counter flops
  from the four flops there.
* The reach is planned at 22 um, which keeps 3 um for the 1 um binning of cell centres, for the
  legalization of the sets and for the cells that the tree and repairs add later. Logic cell
  centres are binned on a 2 um grid, and a bin counts as reached when its centre lies within
  21 um of the farthest corner of a set (half a bin kept for the binning). Sets are added one at
  a time at the bin whose set would reach the most bins not yet reached, until every bin is
  reached. A set whose every bin is also reached by another set is then dropped. The same cover
  is tried with 3 um and 4 um bins, and the one with the fewest sets is kept.
* If the cover holds fewer than N_share sets, further sets are added at the logic bin farthest
  from its nearest set until N_share is reached.

Each set goes to the nearest spot on three free abutting rows, clear of macros, hard blockages
and the other sets. The planned reach is then tested exactly on the 1 um points. A set's
members lie within 1.51 um (half its width plus half its height) of its centre, so a set
reaches every logic bin within about 19.5 um of its centre. Along a strip of logic w wide, one
set covers a length of 2(19.5 - w/2) um, for example 25 um of the 14 um wide strip between the
top's west core edge and ``u_frontend``. Where the logic lies in narrow strips and channels, as
at the top, the cover places fewer sets than a uniform grid does, because no set is placed
over a partition.

.. list-table::
   :header-rows: 1

   * - Level
     - N_share
     - Sets for the reach (anchors included)
     - Sets placed
     - Share at placement
     - Expected finished share
     - Planned reach, um
   * - ``vdi_slice``
     - 53
     - 18
     - 53
     - 2.43%
     - 2.12%
     - 13.6
   * - ``vdi_frontend``
     - 33
     - 15
     - 33
     - 2.68%
     - 2.16%
     - 16.4
   * - ``vdi_top``
     - 34
     - 37
     - 37
     - 3.00%
     - 2.29%
     - 21.4

These figures come from the spare stage run on copies of the resized placements of
slice_route_r10, frontend_route_r14 and top_route_r13 (run spares_t1). They are estimates for
the next runs, whose RTL and placement differ. The partitions are sized by the share, and the
top by the reach. The uniform grid that preceded this placement needed 58 sets at the top
(top_place_r10), 4.64% of the cell area at placement with fill and taps counted.

The top's sets
~~~~~~~~~~~~~~

At the top the reach, not the share, sets the count, and the two rules cannot both be met on
this floorplan. The top's own logic lies in narrow strips round the partitions: the west strip
(14 um wide and 232 um tall), the channel between the front end and the slices (8 um), the front
end's north and south gaps, the gap between the north slices (11 um wide, 84 um tall) and the
band east of the keep-out (154 by 64 um). With the members within 1.51 um of a set's centre and
R the planned reach, a set covers 2(R - 1.51 - w/2) um of a strip w wide: at R = 23 um, 29 um of
the west strip and 35 um of the channel, so those two take 8 and 7 sets, the gaps 7 more, and
the band about 20. The greedy cover found 45 sets over the placed logic at R = 22 um
(top_route_r28) and 48 with the channels' rows added at R = 23 um (top_route_r29). The share
rule allows 0.025 A_f / a sets, with A_f the finished cell area: 41 sets at r28's 2,924 um^2.
The top therefore places the sets that the reach needs, and its share stays above the band
(pending list).

The top has its own copy of the spare stage (``flow/vdi_top/spares.tcl``), so that the
partitions' signed-off placements, which read the shared stage, stand as they are. It differs
from the shared stage in two points:

* Every 1 um of row in the four narrow channels (the channel between the front end and the
  slices, the gap between the north slices and the front end's two gaps) counts as a logic
  point. The tree, hold repair and the repairs at routing add cells there after placement,
  where the placed logic can leave holes: in top_route_r28 a hold buffer in the north gap stood
  26.6 um from the nearest set.
* The planned reach keeps 2 um in hand instead of 3 (R = 23 um), since cells added in the
  channels are covered as rows.

The gap between the south slices is no channel of the top: no top logic belongs there, and
since r29 no net can reach it through the die's margin (Floorplan, "Die margins").

Protection
~~~~~~~~~~

The gates, the tie cell and the tie net are marked dont_touch after the supply pins are
connected, because ``global_connect`` skips dont_touch cells. The flops are left free, because
the tree builder stops on a dont_touch sink (ODB-0370). In slice_route_r10, frontend_route_r14
and top_route_r13 every spare instance kept its master from placement to the closing repair.
Nothing prevents a later repair from resizing a spare flop, and the check would still count a
resized flop as a member of a full set.

Rev B
-----

Rev B is a metal-only change for the second stepping. No cell is added,
removed or moved, and nothing below M1 changes. Rev A ships as well.

* Each slice's read-port arbitration lets increments win while the drain
  waits, and decides the drain from registered state once every bank is
  past its fence (Interface, Accumulation rules). The wait counter is three spare
  flops on an ungated leaf of the slice master, with the gates of the spare
  sets beside the arbiter and beside each bank.
* A sticky late-event status bit, write one to clear, is set when an event is
  dropped as late. It uses the spare sets beside the register block and the
  same late-event strobe that increments ``LATE`` and needs no new long
  wire. The ECO can only rewire, so the register's address decode and write
  strobe must already exist as nets near the register block in Rev A. It is
  bit 2 of ``STATUS`` (Interface, Registers).

Rev A uses no spare cell. Every set stands as the spare stage placed it, with its gates'
inputs on the set's own tie cell and its two flops in the scan chain on the ungated ``clk``
tree. Rev B connects cells that Rev A placed and changes nothing else. The ECO finds its
spares by place (beside ``u_arbiter`` and each bank's flops in the slice, beside ``u_regs`` at
the top), so that it does not depend on the sets' numbers.

Slice
~~~~~

Each bank keeps its two drain flops, ``drain_fenced`` and ``drain_request``, and steps them
through four states, written as {``drain_fenced``, ``drain_request``}:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Left when
   * - idle
     - 00
     - ``drain_start``
   * - fenced
     - 10
     - no input or queue entry holds the drained slot
   * - waiting
     - 11
     - the slice decides the drain (``drain_go``)
   * - read
     - 01
     - always, after one cycle

The bank decodes its own drain grant from the two flops (``drain_request & ~drain_fenced``),
so the grant that steers the read address, the ``op10`` clock gate and the merge queue's issue
never comes from the middle of the slice. The middle computes only ``drain_go``, which reaches
nothing but the D pins of the four fence flops.

The decision is made once every bank asks (``drain_request``). It is made in the first cycle
in which no bank has an increment at its queue head, or after six cycles lost. A bank also
asks in its read cycle, but a decision there has no effect, because the bank's fence is
already down. The wait counter is three spare flops on the ungated ``clk`` tree, still in
their scan chain. It counts the cycles in which every bank asks and some bank holds an
increment, and clears in any other cycle. It has no reset, because every bank clears its
request at the first edge of a core reset, so the counter is clear from the second. A count
of 7 is reached only from a scan load, and it forces the decision as 6 does.

The counter reads each bank's inverted increment request at the queue's head flop, through a
spare buffer beside that flop, so that the long wire to the middle does not load the
increment's own path into the queue.

Spare cells
^^^^^^^^^^^

The counter and ``drain_go`` take the two sets beside ``u_arbiter``. Each bank's inverted
grant is the free spare NAND2 that lengthens the increment's path least, from the request
and fence flops to the arbiter's AND gate beside the bank, so that it drives nothing but that
AND gate. The bank's grant NOR2 and release gate come from the set nearest its drain flops.
The four increment taps are the buffers of the sets nearest each queue's head flop. The ECO
finds every set by place, not by number. On slice_route_r11 it takes eleven sets:

.. list-table::
   :header-rows: 1

   * - Use
     - Sets
   * - Wait counter and ``drain_go``
     - 0, 1
   * - Inverted grant of banks 0 to 3
     - 5, 36, 4, 43
   * - Grant and release of banks 0 to 3
     - 39, 26, 19, 19
   * - Increment taps of banks 0 to 3
     - 5, 28, 4, 13

.. list-table::
   :header-rows: 1

   * - Cell
     - In the eleven sets used
     - Rev B uses
     - Left
   * - SDFH flop
     - 22
     - 3 (wait counter)
     - 19
   * - NAND2
     - 22
     - 12 (two request pairs and two increment pairs in the middle, and an inverted grant
       and a release gate for each bank)
     - 10
   * - NOR2
     - 22
     - 8 (ready, the three counter bits and the four grants)
     - 14
   * - AOI22
     - 11
     - 2 (as NAND2 with one input pair tied low: counter carry and decision)
     - 9
   * - OAI22
     - 11
     - 2 (count enable and decision limit)
     - 9
   * - XOR2
     - 11
     - 2 (counter bits 1 and 2)
     - 9
   * - INV
     - 22
     - 4 (three counter bits and ``drain_go``)
     - 18
   * - BUF
     - 11
     - 6 (``drain_go`` west and east, four increment taps)
     - 5

Of the two sets beside the arbiter only one flop is left. A later change near the arbiter
must draw on the sets around them.

Rev A cells rewired
^^^^^^^^^^^^^^^^^^^

In each bank:

* The AO21 of the fence's next state reads the release gate (``~(drain_request &
  drain_go)``) in place of ``drain_slot_queued``.
* The arbiter's inverter beside the bank moves its input from ``drain_request[k]`` to the
  request flop's QN. It then drives the request into the inverted-grant NAND2, whose input
  wire is the longest on the increment's path.
* The arbiter's AND gate takes the inverted grant in place of the inverter's output, and
  still gives ``increment_grant[k]``.
* The repair buffer at the root of the bank's grant loads moves from ``drain_request[k]`` to
  the spare grant NOR2, which reads the request flop's QN and the fence from Rev A's
  inverter on the fence flop.

The OAI22 of the request's next state is not touched. It computes ``(drain_fenced &
~drain_slot_queued) | (drain_request & ~drain_grant)`` as in Rev A, which equals
``drain_fenced & (~drain_slot_queued | drain_request)`` once the grant is
``drain_request & ~drain_fenced``. Rev A's inverter that drives ``drain_request[k]`` is kept.
It now feeds the release gate and the middle's request pairs. No Rev A cell is left without
a load.

Timing
^^^^^^

The inverted grant adds a spare NAND2 and a detour to its set on each bank's increment path,
which in Rev A is an inverter pair beside the bank. That path into the merge queue is also
where Rev A's worst path lies, so Rev B's margin there is smaller than Rev A's. The figures
of the routed trials are in the run record of the Rev B ECO on the slice (revb_slice_t2 to
revb_slice_t4). The last trial missed by 0.7 ps on one endpoint, and one swap of the inputs of
a symmetric gate on that path gave it +1.4 ps on the same extraction. The ECO therefore swaps
gate inputs on every path that the placement estimate puts within 50 ps of the clock after the
patch. A swap changes only metal, and its nets are routed again with the patch's.

Top
~~~

The late-event bit is one spare flop, which holds the inverse of the bit's next value so that
its QN is the bit. The clearing write is decoded from nets that Rev A already has: the held
access (``fresh``, ``cfg_write``, ``cfg_wdata[2]``), the register-port reset and the
``STATUS`` decode, which carries no name after placement and is found through its driver in
Rev A's synthesized netlist. The bit is ORed into the next value of ``read_data[2]`` while a
local ``STATUS`` read is loaded. ``read_data[2]`` stands about 70 um east of the register
block's other cells, at the end of its next value's repair buffers, so the inverter and the
OAI22 on that path come from a set near the flop. The first whole run of Rev B's top took
them from the sets beside ``u_regs`` and missed setup there by 129.9 ps. The set is the nearest
of the six sets nearest the flop whose use still leaves every cell within 25 um of a full set
(``flow/revb/vdi_top.tcl``), because a used set is no full set: on r30 the nearest set, 16.4 um
from the flop, left a repeater of the band 28.2 um from a full set, and the next, 22.5 um away,
24.4 um.

.. list-table::
   :header-rows: 1

   * - Cell
     - In the two sets beside ``u_regs``
     - Rev B uses there
     - In the set near ``read_data[2]``
     - Left in the three sets
   * - SDFH flop
     - 4
     - 1
     - 0
     - 5
   * - NAND2
     - 4
     - 4
     - 0
     - 2
   * - NOR2
     - 4
     - 4
     - 0
     - 2
   * - AOI22
     - 2
     - 0
     - 0
     - 3
   * - OAI22
     - 2
     - 1
     - 1
     - 1
   * - XOR2
     - 2
     - 0
     - 0
     - 3
   * - INV
     - 4
     - 2
     - 1
     - 3
   * - BUF
     - 2
     - 2 (the decoded write and the shown bit towards ``read_data[2]``)
     - 0
     - 1

Left for a later respin
~~~~~~~~~~~~~~~~~~~~~~~

* Every set of the front end.
* In the slice, every set other than the eleven that Rev B draws on, and of those eleven the
  cells left in the table above.
* At the top, every set other than the three that Rev B draws on, and of those three the
  cells left in the table above.

Layout check
~~~~~~~~~~~~

Rev B's GDS is compared with Rev A's on every layer under M1 (``make revb-xor
LEVEL=...``), by the kit's layer names: well, fin, Gate, Dummy, GCut, Active, Nselect,
Pselect, LIG, LISD, V0, the P_SUB pin, the threshold-voltage implants SDT, SLVT and LVT,
and SRAMVT and SRAMDRC, each with all its purposes. Any difference fails, and so does a
layer that the kit's map does not name. ``make revb-xor-bad`` moves one spare cell of Rev A's
slice by two sites and requires the comparison to fail at that cell.

The ECO is a script on the frozen Rev A database, with its RTL change as a
patch, and it has its own sign-off configuration with the same limits. Rev
B's layout XOR against Rev A must be empty below M1.

Special cases
-------------

Map access against lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~

A map read, or the write of half 1, takes its bank for one cycle, and that
bank's lookups wait. A lookup in flight when a map write is performed sees the
old or the new word, in an order that is free. Software loads the map while no
events are offered.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asynchronous, active low and independent. Each
is synchronized by two flops in its own domain and used as a synchronous
reset everywhere, because the kit's scan flops have no asynchronous reset.
``reg_rst_n`` also has a synchronizer in ``clk`` for the core-side handshake
flops. The partitions take the synchronized core reset on their own
``rst_n``. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum in ``clk`` cycles
     - Minimum in ``reg_clk`` cycles
   * - ``rst_n``
     - 8
     - none, because no ``reg_clk`` flop is in the core reset (8 ``clk``
       cycles are 7.5 ns in ``func``)
   * - ``reg_rst_n``
     - 4, and the longer of 4 ``reg_clk`` and 4 ``clk`` cycles in all (the
       40 ns of 4 ``reg_clk`` cycles are 42 ``clk`` cycles in ``func``)
     - 4

We derive the lengths as follows.

* A two-flop synchronizer may lose one edge at each end to metastability, so
  a reset of L cycles at the pin is low for at least L - 1 cycles at its
  output.
* One cycle of synchronous reset clears a flop, and clears a handshake
  between levels when both ends are in reset in the same cycle. The top has
  one core reset synchronizer. Its output drives every partition and every
  unit of the top as one net, with no retiming stage, and the flow only
  buffers that net, so every flop enters and leaves reset on the same edge.
  The clock gates in front of reset flops are enabled by the reset itself.
  At 8 cycles at the pin the net is low for at least 7 cycles, against the
  one cycle that clears the core, which leaves 6 cycles in hand.
* At 4 ``reg_clk`` cycles the ``reg_clk`` copy is low for at least 3 cycles,
  and the ``clk`` copy for at least 41 cycles in ``func``. After the pin
  rises, the ``clk`` copy leaves reset within 3 ``clk`` cycles (2.8 ns) and
  the ``reg_clk`` copy only after 2 ``reg_clk`` cycles (20 ns). The core side
  is therefore out of reset before the first request can be captured, and an
  access raised in the first ``reg_clk`` cycle after the reset is
  performed.
* The figures above are for ``func``, but the last one holds at every ratio of
  the clocks once the reset lasts the longer of 4 ``reg_clk`` and 4 ``clk``
  cycles. The ``clk`` copy is then low for at least 3 cycles and clears the
  core-side handshake. The host holds ``reg_req`` until ``reg_ack``, and the
  core side takes the request when its own copy leaves reset, however late
  that is against ``reg_clk``. The testbench checks this at ``func``'s clocks
  only. Where ``reg_clk`` is faster than ``clk``, 4 ``reg_clk`` cycles alone
  could end before the ``clk`` synchronizer has seen the reset.

A core reset alone has these effects.

* It clears the whole core except the map, its staging register and the
  register port's core-side handshake. B and the marker pointers return to
  the state of a start write of 0, the registers return to their reset
  values, and all words and counts in flight are dropped.
* It holds ``lane_ready``, ``res_tvalid`` and the partitions' readies low from
  the first edge at which the synchronized reset is seen. A result beat that
  was offered and not yet taken is withdrawn.
* It is followed by the accumulator clear. Each slice writes zero to all 128
  slots of its four banks, one slot a cycle in each bank, which takes 128
  ``clk`` cycles after the synchronized reset ends. ``lane_ready``,
  ``res_tvalid`` and ``drn_ready`` stay low, and ``STATUS`` shows clearing
  and not idle, until it is done. Only a drain writes a slot to zero
  otherwise, so without the clear a new scan would add onto counts left from
  before the reset, or onto the register files' power-up contents.
* It leaves the register port working. An access that the core had performed
  completes with the data that it read. An access that was waiting is
  performed after the reset ends. An access to the front end that was issued
  on ``cfg_`` and not yet answered has its issued state cleared by the core
  reset, so it is issued again and performed once after the reset. This is
  safe because ``REGION`` and ``MAP`` accesses have the same effect when
  repeated, and the staging register, which has no reset, still holds the
  half 0 of a map write.

A register-port reset alone holds ``reg_ack`` low and lets no access be
performed while it lasts. It leaves the core, its registers and the traffic
unchanged. An access not yet performed is never performed, and one already
performed stays done.

After a core reset in mid-scan, software waits for ``STATUS.idle`` and writes
``START`` before traffic resumes. A start write that reaches the core during
the clear is ignored, because the block is not idle.

Verification
------------

The marker, window, epoch fence and drain protocol, and one bank's
read-modify-write pipeline with forwarding, drain and clear under both
arbitrations, are model-checked in two Murphi models. Protocol models gives
what they cover and what they leave out. A reference model (``model/vdi_ref.py``)
follows this specification and is tested on hand-worked cases. The top-level
testbench is self-checking, with its own scoreboard of the same rules, and is
written from this specification and Interface, not from the RTL. Its runs are
the following.

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - ``test=workload``
     - sustained workload, throughput figures and the activity for power
   * - ``test=hotspot``
     - back-to-back increments to one count with drains and bank collisions
   * - ``test=window``
     - older, newer and wrapped tags, skipping and backward markers, marker
       errors, markers far ahead of B, out-of-frame events
   * - ``test=scans``
     - two scans with start writes, including a new start below the old base
   * - ``test=fence``
     - a full merge queue while a position closes, in every bank of every slice, idle held
       low by accepted events that no marker has closed, and the fill bursts of
       ``test=fill`` over a shorter sweep, judged by the scoreboard alone
   * - ``test=map``
     - the map loaded in halves, equal labels, the register port
   * - ``test=core_reset``
     - a core reset alone in mid-traffic and the accumulator clear
   * - ``test=reg_reset``
     - a register-port reset alone in mid-handshake
   * - ``test=both_resets``
     - both resets together
   * - ``test=reset_sweep``
     - resets at their minimum length from a random start, in each cycle of
       a register transfer, and an access in the first cycle after each
   * - ``test=random``
     - random traffic against the scoreboard (``+seed=N``)
   * - ``test=quiet_lane``
     - a lane marked 32700 past B with events 10 to 300 past its marker,
       which stall until B is within reach and are then counted, and a lane
       quiet for more than half the tag range after an accepted event, with
       idle read throughout
   * - ``test=fill``
     - every bank of every slice filled to entry 15 by a burst of new slots with a drain
       read inside it, and inputs added into entries 9 to 12, failing unless entry 15 of every
       bank was seen valid

A queue can reach entry 15 only when ten entries and inputs stand at a room test, every input
from then to the insert of the bundle that the test admits needs a new entry, and a drain read
of the same bank falls in those three cycles. The fill run therefore offers five bundles of new
slots in consecutive cycles, the first with three slots of the bank and the rest with four, and
moves the drain read of the position at B across the burst with the gap between that position's
markers and the burst (3 to 13 cycles, 6 to 10 in ``test=fence``). A first bundle of four is
offered as well, because with one entry fewer held back it overflows the queue. A third pattern
repeats the fourth bundle's slots in the fifth and sixth bundles, so that inputs add into the
deepest entries that an input can meet, and a repeat that opened a second entry would be
counted twice. In Rev B, where the drain read meets bundle 12 - gap (counted from 0), the
third pattern's repeats start one bundle early at a gap of 9, with the third bundle's slots, so
that the read's cycle also adds into entries 5 to 8 while the head waits. Every count is
checked against the scoreboard when its position drains.

No port shows a queue's entries. The fill run reads each queue's valid flags, its coalesce
flags, its input register and its issue through a probe that the bench contains only when
``VDI_QUEUE_PROBE`` is defined. ``make bench`` defines it. The sign-off bench is built without
it, because its runs also drive netlists and mutated designs that lack those names, and it
takes at most twelve runs. ``test=fill`` therefore fails when the probe is not built in, and in
sign-off the same bursts run inside ``test=fence``, where only the scoreboard judges them. The
gaps follow the pipeline's latency from a marker to the drain read, so a change of that latency
can move the read out of the burst. ``test=fill`` then fails on entry 15, but ``test=fence``
would still pass.

The register-file model starts with random contents and returns random data
on a cycle without a read. A missing clear after power-up therefore shows as
wrong counts in any run that checks results.

Rev B testbench
~~~~~~~~~~~~~~~

Rev B has a bench of its own (``tb/vdi_tb_revb.sv``) that drives the block only through its
ports. ``make revb-tb`` runs it on the patched copy of the RTL, and ``make revb-tb-reva``
requires both of its runs to fail on Rev A's RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=aging``
     - drain latency against the length of an increment hot spot, in each of the four slices
   * - ``test=late_event``
     - ``STATUS.late_event`` set by a late drop, kept by a write of 0, cleared by a write
       of 1, a drop at each cycle around a clearing write, and the core reset

In ``test=aging`` each trial closes position S while lane 0 sends one event a cycle to
position S + 4, which lies in the same bank of the same slice at the next slot. The hot spot
pauses for six cycles after the closing marker and then lasts 0 to 25 cycles. Each slice has
its own arbiter, so every length is tried in all four slices: a trial then closes S + 1 to
S + 4, and the next trial starts at S + 5, in the next slice (104 trials). Each slice is judged
on its own trials. Those whose hot spot ends before the drain is ready give the shortest
latency from the marker to the first result beat. Counting from the last of them, a hot spot
that covers n cycles of the drain's wait must delay the first beat by n cycles up to 6, and by
6 for every longer hot spot. Hot spots of 7, 8 and 9 cycles must be among the trials and must
give the same latency.

Relative delays cannot show the cycle that the decision costs a drain on quiet banks. The run
therefore also requires the quiet latency to be one cycle more than Rev A's. Rev A's figure
(23 cycles) is what the same run measures on Rev A's RTL, and it is a constant of the bench,
so it must be measured again if Rev A's drain path ever changes.

.. list-table:: ``test=aging``, first beat after the closing marker
   :header-rows: 1

   * - RTL
     - Quiet
     - Largest delay
     - Result
   * - Rev B patched copy (``make revb-tb``)
     - 24
     - 6
     - pass
   * - Rev A (``make revb-tb-reva``)
     - 23
     - 0
     - fails, as required
   * - Rev B with the decision at a count of 5
     - 24
     - 5
     - fails
   * - Rev B with the decision at a count of 7
     - 24
     - 7
     - fails

Every slice gave the same figures on both revisions. The two variants with the decision at a
count of 5 or 7 were scratch copies of the patched RTL, run with the earlier form of the run
that tried every length in one slice only; they were not run again with the four slices.

The main bench runs on the patched copy with ``+revb`` (``make revb-bench``). Its fill bursts
needed no change for the registered decision. Lane 0 sends an increment to the bank in every
cycle from the closing marker on, so a head waits in every cycle and the drain is read seven
cycles after it is ready, which is where the bursts were already placed. ``make revb-bench``
passed all 13 runs, and ``test=fill`` saw entry 15 valid in all 16 banks.
