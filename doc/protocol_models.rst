Protocol models
===============

Two parts of the integrator decide where every count ends up and when it may
leave: the marker, window, epoch fence and drain protocol that spans the
tracker, the front end, the slices and the drain controller, and the
read-modify-write pipeline of each accumulator bank. Both are checked in
Murphi with Rumur, at the smallest size at which their requests collide.
The models follow the specification (Events and positions, Slice,
Completion fence, Drain and results, Starting a scan) and the interface
document (Markers, Idle and start, Accumulation rules).

We run them with ``make model``, outside CI. Rumur writes a C
verifier for each model, which is compiled with ``gcc -std=c11 -O2 -mcx16``
and run on two threads under a five-minute limit. The target fails on a
timeout, a crash, a missing summary line or any error found, and also when
a seeded fault (below) is not caught.

Fence and drain model
---------------------

``formal/murphi/fence_drain.m`` is a message model. Each rule is one step of
one unit, and the units meet only through messages and counters that stand
for the links between them:

* two lane sources, each with one word held on its lane until the tracker
  takes it;
* the tracker, with the marker pointers, its copy of B, the epoch ring with
  the newest closed position recorded at each epoch end, the in-flight
  counts by epoch, and the newest accepted tag;
* events in the front end, in a register stage in the band (used only by
  one seeded fault), in the slice before they are counted, and retire
  reports on their way back to the tracker, all unordered;
* the tracker to drain controller link as a FIFO of two messages (pointer
  and start confirmation), and the base advances back to the tracker;
* the drain controller, the slices' drain with their own fence, and the
  host's START write.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Lanes
     - 4
     - 2
   * - Tag space, half range
     - 65536, 32768
     - 8, 4
   * - Window
     - 512
     - 2
   * - Slices, slots a slice
     - 4, 128
     - 2, 1
   * - Epochs
     - 4
     - 2
   * - Events between a lane and its accumulator
     - unbounded
     - 2, retire reports included
   * - Accepted events of one position
     - unbounded
     - 1 at a time
   * - Tracker to drain controller link
     - pipelined registers
     - 2 messages

The model was cut down to finish in five minutes. A first version let the
host write START in any state and lanes send late words and repeated
markers, and at 6 tags it had passed 62 million states after ten minutes
with no end in sight. With two accepted events a position and 8 tags it had
passed 8 million states after 100 s with its queue still growing. Both runs
were stopped. The version kept has the limits in the table and the source
rules below.

The tag space must be at least 8 here. With a half range of 3, no valid
marker from the lane furthest behind can pass B + 1, and the deadlock of a
skipping marker held by the window is never reached. An earlier run at 6
tags passed with that fault seeded, which is how we found the limit.

The checks are errors raised in the rule that sees the fault, two
invariants, a liveness property and Rumur's check for a state with no
enabled rule.

.. list-table:: Checks
   :header-rows: 1

   * - Kind
     - Failure reported
   * - Ownership
     - a drain of a position that is not closed or was drained, a drain
       ahead of the epoch fence, a drain request while the slice is
       draining, a start taken with events in flight, in a slice or with a
       closed position not drained
   * - Data
     - drained counts that differ from the accepted events, or hold an event
       of another position (the next position that shares the slot), and an
       event within its lane's window that is dropped as late
   * - Order
     - a drain pointer that moves backwards or out of range, a base advance
       past the drain pointer, and the invariants that every marker pointer
       lies within half the tag space of B and that the drain controller's B
       leads the tracker's by at most half
   * - Unexpected message
     - a retire report for an epoch with nothing in flight, drained counts
       with no drain in progress, a start confirmation with no start write
   * - Deadlock
     - the liveness property that from every state the block can come to
       rest with every closed position drained, and no state without an
       enabled rule

Sources keep the source rule and send no late event: a lane offers events
only 1 to 512 past its own pointer, and markers that advance its pointer by
1 to 3 (a skip of up to 3 is the skipping marker on a quiet lane). The host
writes START, with any tag, only while the block is idle and the drain
controller is free, and offers no lane word until the write is confirmed.

Bank pipeline model
-------------------

``formal/murphi/bank_pipeline.m`` models one bank of one slice with one rule
per clock cycle. The rule's parameters are that cycle's inputs: an increment
of 0 to 2 for each of two slots, a drain request for either slot or none,
and whether a head in another bank of the slice wants the read port. Two
start states give Rev A and Rev B, so one run checks both.

.. list-table:: Pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Model state
   * - 8
     - merge-queue insert or coalesce
     - three entries ``{slot, increment}`` in arrival order
   * - 9
     - read issue, after the read-port arbitration
     - ``readStage``, with the word read or bypassed
   * - 10
     - read data registered
     - ``dataStage``
   * - 11
     - add and forwarding mux, write data registered
     - ``writeStage``
   * - 12
     - bank write
     - ``bank``, and ``written`` for the word written

An input coalesces into the newest entry of its slot unless that entry is
issuing in the same cycle or the sum would pass 3. It then takes a tail
entry. The front end offers inputs only while two entries are free. A drain
is one more operation in the same pipeline: it waits for the slot fence,
takes the read port by the arbitration of its revision, leaves the add stage
with the forwarded word as the drained word, and writes zero in the write
cycle that its own read left free. Counts wrap modulo 4, as the real counts
wrap modulo 2^32.

Forwarding covers every spacing of two reads of one slot:

.. list-table:: Forwarding
   :header-rows: 1

   * - Cycles between the reads
     - Where the later operation finds the word
   * - 1
     - the write-data register, at the add
   * - 2
     - the word written in the last cycle, at the add
   * - 3
     - the write data, taken at the read issue because the register file
       returns the old word on a read during a write
   * - 4 or more
     - the bank

The checks:

* Every operation carries the value its slot must hold after all older
  operations. The add stage raises "add stage took a stale word" when the
  forwarded word differs.
* The drained word must equal every increment that reached the bank before
  the drain request, and every later increment must count from zero.
* A drain must leave the add stage within 8 cycles of its request in Rev A
  and 15 in Rev B. These are the tightest bounds that pass. With 7 and 15,
  and with 8 and 14, the verifier reports "drain not finished within its
  bound".
* A merge-queue overflow is an error, and the liveness property requires
  that the queue can always empty and the drain finish.

Results
-------

Figures from one run of ``make model`` on this machine, two verifier
threads each. The logs are in ``build/model/``.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - Fence and drain
     - no error
     - 4,708,240
     - 20,417,392
     - 193 s
   * - Bank pipeline, Rev A and Rev B
     - no error
     - 963,604
     - 9,227,384
     - 78 s

The whole target took 6 min 51 s and exited with status 0. Each design rule below was then turned
off in a copy of its model, and the verifier had to fail with the message
shown. With two threads the number of states explored before the failure
changes a little from run to run. The figures are from the same run.

.. list-table:: Seeded faults
   :header-rows: 1

   * - Rule turned off
     - Failure reported
     - States to failure
   * - The window never holds a marker
     - deadlock (a state with no enabled rule)
     - 106
   * - The same, with that check off
     - liveness property "the block can always come to rest with every
       closed position drained" violated
     - 653,008
   * - A marker half the tag space past B stalls
     - invariant "every marker pointer lies within half the tag space of B"
     - 482
   * - An event half the tag space past B but 1 to WINDOW past its lane's
       pointer stalls
     - an event within its lane's window is dropped as late
     - 368
   * - A start write sets the drain pointer to S - 1 and ignores the link
       until the tracker confirms
     - drain of a position that is not closed or was drained
     - 55
   * - Idle needs no accepted event at or after B
     - drained counts differ from the accepted events
     - 515,197
   * - Events retire at the slice input register, not ahead of a band stage
     - drained counts differ from the accepted events
     - 142,363
   * - A drain waits for its epoch and every older one to empty
     - drained counts differ from the accepted events
     - 29,485
   * - The issuing merge-queue entry takes no input
     - drained word differs from the increments before the close
     - 1,588,420
   * - Forwarding from the write-data register
     - add stage took a stale word
     - 11,119
   * - Forwarding from the word written in the last cycle
     - add stage took a stale word
     - 56,925
   * - Bypass of a read of the slot being written
     - add stage took a stale word
     - 253,531
   * - The slice fence on the drained slot
     - drained word differs from the increments before the close
     - 1,978
   * - Rev B: a drain is decided once it has waited
     - drain not finished within its bound
     - 780,190

What the models found
---------------------

* An accepted event that is already counted, for a position that no marker
  has closed, is invisible to "no accepted event is still to be counted".
  With every pointer at B - 1 the block then looks idle and a START is
  taken. The shortest trace: lane 0 sends one event for tag 0, it is
  counted, START of 0 is written, both lanes mark 0 with no further event,
  and tag 0 drains with a count of 1 instead of 0. Idle must also require
  that no event has been accepted for a position at or after B. The tracker
  keeps the newest accepted tag for this and moves it up to B - 1 as B
  passes it.
* The drain pointer can lie exactly half the tag space past B - 1, and the
  drain controller's B can lead the tracker's copy by exactly half. The
  test that the pointer has reached B must therefore be
  ``(P - B) mod 2^16 < 32768`` against B itself, and a pointer check
  relative to the old pointer is wrong. Our own first checks compared a new
  pointer with the old one and bounded the lead of B strictly below half,
  and both failed on correct traces.
* The skipping-marker deadlock, the marker run past half the tag space and
  the stale pointer after a start are each reached by the model when their
  rule is removed, and none is reached at the model's sizes with the rules
  in place.
* In the bank, an increment that coalesces into the entry issuing in the
  same cycle is lost. The shortest trace needs no hot spot: slot 1 gets +1,
  in the next cycle its entry issues while +1 more and the slot's drain
  request arrive, and the drain reads 1 instead of 2.
* The slot fence may stop at the merge queue. A drain behind operations of
  its own slot takes their words by forwarding, like any other operation.
  One run of the bank model with the pipeline stages taken out of the fence
  (outside ``make model``, log ``build/model/queue_fence.log``) found no
  error in 773,700 states, with the same drain bounds.
* Forwarding needs three paths, one for each read spacing of 1, 2 and 3
  cycles. Each one removed gives a stale word in a trace of five to seven
  cycles.

What we had to decide
---------------------

These choices are not spelled out in the specification and are built into
the models. Each one should be carried into the specification and the RTL.

* When an epoch ends it records the newest closed position at that moment.
  Freeing the oldest epoch, once its in-flight count is zero, publishes its
  record as the drain pointer. Closing several positions at once ends one
  epoch.
* Forwarding for reads two cycles apart takes the word written in the
  previous cycle from a register kept after the write. We read "the writes
  in cycles 11 and 12" in the specification (Slice) as the write-data
  register and this register. Without it the model gives a stale word. The
  same words can be taken one stage earlier, at the read-data register, for
  spacings 2 and 3. That arrangement gives the same operand but is not
  modelled as such.
* The drain is an operation in the read-modify-write pipeline. It reads
  through the same forwarding, and its clear uses the write cycle that its
  own read left free, so the write port never sees two writes in one cycle.
* Rev B's arbitration is a decision register. In each cycle in which the
  drain is past its slot fence and not yet decided, it is decided when no
  head in any bank wants the read port, or when the wait count has reached
  6, and the count rises by one in every other such cycle. The drain takes
  the read port in the cycle after the decision, and heads still issue in
  the decision cycle. A drain on quiet banks is therefore read one cycle
  later than in Rev A, and a drain under a hot spot seven cycles after it is
  ready. The bounds stay at 8 cycles from request to drained word in Rev A
  and 15 in Rev B, and both are still the tightest that pass (14 fails in a
  Rev B trace, 7 in a Rev A one). Any bank's head makes the drain wait, because the
  arbiter serves the four banks of the slice together. The drain then reads
  all four banks in one cycle, their words arrive together, and the two
  beats leave as in Rev A. A per-bank choice would need a buffer for the
  early words, which a metal-only revision cannot add.
* An input in the cycle of a drain request belongs to the closing position.
  Inputs for that slot are not expected again until the drained word has
  left, which is far sooner than the real round trip through the tracker.

Bench cases from the counterexamples
------------------------------------

Each counterexample of a seeded fault is a case that the testbench must
contain, in the run named.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What the testbench checks
   * - A quiet lane sends a marker more than 511 past B while the other lanes
       have events for the positions between
     - ``test=window``
     - the marker is taken at once, every position drains, no lane stalls
       for good
   * - With the sink held off, a quiet lane marks more than 32767 past B
     - ``test=window``
     - the lane stalls at B + 32767, and after the sink resumes every
       position drains with its counts
   * - A lane marks 32700 past B, then sends events 10 to 300 past its
       marker while the other lanes stay at B - 1
     - ``test=quiet_lane``
     - ``LATE`` stays 0, the lane stalls until B is within 511 of the
       event, and the three events are counted when their positions drain
   * - A scan ends at B = 1000, then START of 0, and events for tag 0 follow
     - ``test=scans``
     - no result for tag 0 before every lane marks it, and its counts are
       exact
   * - An event for position B is accepted with every pointer at B - 1, then
       START is written
     - ``test=scans``
     - ``STATUS.idle`` reads 0 and the START is ignored (``START`` keeps its
       value)
   * - A position closes while its last event sits behind a full merge queue
       or in a register stage ahead of the slice
     - ``test=fence``
     - the drained counts contain that event and the next position in the
       slot starts from zero
   * - Events delayed by bank collisions past the 16 cycles by which their
       marker trails them
     - ``test=fence``
     - no position drains before its last event is counted
   * - Two increments to one count in consecutive cycles, the second while
       the first issues, then a drain
     - ``test=hotspot``
     - the drained count holds both
   * - Increments to one count whose reads are 1, 2 and 3 cycles apart, with
       drains of other slots taking read cycles between them
     - ``test=hotspot``
     - exact counts for every spacing
   * - A drain request while increments for its slot are still in the merge
       queue
     - ``test=hotspot``
     - the drained count holds them, and the slot reads zero afterwards
   * - Rev B with increments to other slots of the slice in every cycle
     - ``test=hotspot`` on Rev B
     - every drain leaves, and within its bound

What the models leave out
-------------------------

* Core and register-port resets, the accumulator clear after a core reset,
  and the register crossing. Both models start from the state after the
  clear.
* Late events and marker errors. Sources only send legal words, so the late
  and marker-error branches of the tracker are never taken. They are left
  to the testbench's window run.
* The host writes START only while the block is idle and the idle it sees
  is up to date. ``STATUS.idle`` is formed in the register block from state
  of the tracker, which is behind pipelined links, so a lane word taken
  after the tracker's state was sampled is not modelled. We have not
  checked this.
* The front end's lookup queues, map accesses, region table and combining.
  Events pass it in any order, which covers the reordering between banks.
* One event of a position at a time, two epochs of four, and one slot a
  slice. A slot fence that confuses two slots of one slice is not reached
  in the fence and drain model. The bank pipeline model has two slots, but
  its fence was only checked by removing it.
* In the bank pipeline model: one of the two 32-bit counts of a word, two
  slots of 128, a queue of three entries, inputs of 1 or 2, and no slice
  input register. The other three banks appear only as the request for the
  read port. Their own fences are taken to clear no later than this bank's,
  which is not checked. The drain bounds hold for a three-entry queue, and
  the fence part grows with ``MERGE_DEPTH``.
* The liveness property of the bank pipeline model was never seen to fail,
  because no seeded fault there gives a deadlock. The one in the fence and
  drain model fails with the skipping-marker fault when the check for a
  state with no enabled rule is turned off, which the target runs as a
  separate case.

Merge-queue bound
-----------------

The room test of the specification (Slice) holds six entries back, so that no
input meets a full queue. A bundle in a bank's input register was admitted
two cycles earlier with at most 10 entries and inputs counted, and the bundle
taken in between adds at most four more. The head misses an issue only in a
drain-read cycle, and one bank's drain reads are at least seven cycles apart.
We prove the resulting bound with SBY (abc pdr) on the slice RTL of both
revisions. In the queue of the bank under check, from the first core reset
on:

* no input arrives while entry 13 is valid;
* no input arrives while entry 12 is valid and the head does not issue;
* the valid entries are contiguous from entry 0.

``formal/queue_bound/queue_bound.sby`` has one task for each bank, and
``vdi_queue_bound.sv`` is bound into ``vdi_slice_bank`` with the bank under
check chosen by the task. The slice sources are read unchanged from
``rtl/slice`` for Rev A and from the patched copy that ``make revb-rtl``
writes for Rev B. They are read as for simulation, so the queue's own
overflow assertion is proved in all four banks in every task. In one run
without it, banks 1 and 2 of Rev A ran past 900 s, while one run of bank 1
with it took 98 s.

The check makes these assumptions:

* Bundles are free in every cycle (``inc_valid``, ``inc_entry``,
  ``inc_events``), so they include increments of up to 7 a label and bundles
  that the front end never sends.
* A drain request with any slot is made in any cycle that ``drn_ready``
  allows.
* The core reset is asserted in the first cycle and may be asserted in any
  later one. ``scan_en`` is low.
* The register file's read data is free in every cycle, so counts and
  forwarding take no part.
* Clock-gated flops are enable flops. The gate model in
  ``formal/queue_bound`` drives the load enable (``enable | scan_en``) onto
  the gated net, and ``queue_bound.tcl`` moves that net to each flop's enable
  pin and connects its clock pin to ``clk``. A flop then loads at exactly the
  edges at which the kit's cell passes the clock. The script stops if a flop
  off ``clk`` is not a plain flop, or if any flop is left off ``clk``.

``make model-queue`` proves all four banks on both revisions, on four jobs,
and ``make model-queue-faults`` runs the same properties with the limit one
entry lower (12 and 11) in all four banks at once, which must fail on both.
SBY stops each task after 900 s. Either target fails on a time-out, an error,
a missing summary line or a verdict other than the one expected, and the
seeded failure must be one of the bound's own assertions.

.. list-table:: Results of one run of ``make model-queue``
   :header-rows: 1

   * - Task
     - Rev A
     - Rev B
   * - bank 0
     - time-out at 900 s
     - proved, 6 s
   * - bank 1
     - time-out at 900 s
     - proved, 6 s
   * - bank 2
     - time-out at 900 s
     - proved, 6 s
   * - bank 3
     - proved, 130 s
     - proved, 6 s

The times are SBY's wall time for each task, with the four tasks of a
revision run together (logs in ``build/model/queue/``). The target failed on
the three time-outs and took 917 s. The bound is therefore not yet proved for
banks 0 to 2 of Rev A, and ``make model-queue`` stays a listed miss until it
is. PDR's run time varies a great deal between runs of the same task, because
it gives up on an output after a time limit and retries it later. Bank 1 of
Rev A with the same files, run with three other proofs, took 98 s. A second
run of banks 0 to 2 of Rev A with the three properties folded into one
assertion also ran out at 900 s. A third run of the same three banks with a
limit of 3,300 s, outside the target, proved bank 2 in 139 s, and banks 0
and 1 ran out.

``make model-queue-faults`` failed as required on both revisions, on the
bound's own assertions: Rev A at step 141 after 312 s, Rev B at step 140
after 640 s.

The check leaves out:

* Scan shift and scan loads. A scan load can leave the valid flags in any
  pattern until the next core reset.
* The clock gate cell and its latch. Only the gate's load enable is modelled.
* The netlists, and Rev B's metal change on the database. The proof is on
  RTL.
* Entry contents. Coalescing and the increments are not checked here, only
  the valid flags.
* The limit of four a label in a bundle, which comes from the front end's
  combiner. The proof holds without it.
