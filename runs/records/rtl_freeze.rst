RTL freeze
==========

The RTL is frozen at commit ``7863861`` (the last change to ``rtl/``, which gated the drain's
result buffer in four groups an entry). From here on an RTL change needs a reason from a report,
a review finding or a failing test, and the change and its reason go in this record.

The freeze follows the first full pass of every level: scan swapped and stitched by the flow,
clock trees, spare cells, routing and GDS at every level, and a whole ``signoff run`` of each
partition (``slice_route_r10``, front end r14). The top's first routed pass is recorded in the
top's route record.

Die outline
-----------

The outline follows from the specification's utilization at the first synthesis's placed cell
area, as derived in the sizing records.

================== ====================== =============== ==========================
Level              Die                    Utilization     Source
================== ====================== =============== ==========================
``vdi_slice``      95.472 x 83.7 um       54%             ``slice_synth_d16``
``vdi_frontend``   35.424 x 208.44 um     47%             ``frontend_synth_r1``
``vdi_top``        265.572 x 233.82 um    not set         ``flow/vdi_top/outline.tcl``
================== ====================== =============== ==========================

The top's outline is made from the partitions' sizes, the 64 um band and the channel rules by
``flow/vdi_top/outline.tcl``. It is 6% wider and 2% taller than the specification's estimate of
250 x 230 um, because the slice came out 31% over its cell estimate.

Placed utilization met the targets (slice 53.4%, front end 48.1%). After the clock tree, hold
repair and the setup repair, the finished partitions stand at 69.6% (slice) and 75.7% (front
end) of their free core area.

Changes after the freeze
------------------------

Each change below was written out first and given to a reviewer who had not worked on the
design, with the requirements, the affected sections of the specification and the RTL, to
break it with concrete cases. The reviewer's simulations are scratch work and are not kept in
the repository. Commit ``ff3bd88`` carries both changes.

Merge-queue room rule (R3-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the slice's surviving mutants and the review row R3-8. A bundle meets its queue two
cycles after the room test that admitted it, and the head issues in at least two of the three
cycles from that test to the insert. With eight entries held back, inputs met at most entries 0
to 10, and entries 14 and 15 of all 16 queues never held an entry (about 2,700 cells of dead
logic a slice).

Change: a queue reports room while fewer than 16 - 6 - p entries are valid (p inputs in the
bank's input register), in place of 16 - 8 - p. With n entries and p inputs at the room test in
cycle t, the insert of the admitted bundle at the end of t + 2 leaves at most n + p + 8 - I
entries, where I counts the issues in t to t + 2. Where n + p is 9 or 10, n is at least 5, so
the head stays valid through t + 2. A bank misses an issue only in the cycle of a drain read,
and the slice's busy flag keeps one bank's drain reads at least seven cycles apart, so I is at
least 2 and 16 entries suffice. Rev B's arbiter grants a drain in exactly one cycle, so the
bound holds there too. A simulation assertion in the queue is meant to fail when a fresh input
finds no free entry after the shift; as first written it could not (see "Queue assertion count" below). It is off while scan_en is high, because a scan load can leave the
valid flags in any pattern until the next core reset.

Review outcome: no fault. The reviewer's count model gave a worst case of 17 entries with five
held back and 16 with six, and an RTL simulation with five held back dropped an input in cycle
139 after a drain read in cycle 136 (all eight labels drained 4 short). With six held back, 183
random runs of 20,000 cycles in each revision reached 16 entries and lost no count. Two steps
of the first argument were worded wrongly (the queue need not hold eight entries, and the drain
controller may return to the same slice after a start write); the argument above is the
corrected one.

Result-buffer clock gates (R3-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: review row R3-7 and the top's runs r11 and r13. The path from ``res_tready`` (500 ps of
outside delay) to the enables of the result buffer's clock gates missed setup by 54 to 63 ps,
because the tree clocks a gate ahead of its registers.

Change: the gates of entry j are enabled by ``capture_valid | entry_valid[j+1]`` (entry 2 by
``capture_valid``), all flops, which covers every cycle in which the entry can load. The
registers select load or hold themselves, so ``res_tready`` now ends on their data selects.
Nothing changes at the ports.

Review outcome: no fault. A lockstep four-state simulation of the old and new drain (8 runs of
20,000 cycles with 0 to 95% ``res_tready`` stalls) matched in every output and buffer register
in every cycle, and two planted faults in the enables showed 310 and 10,055 differences. The
timing of the new path (432 data selects in place of 12 gate enables) is judged by the top's
next run.

Result buffer as a ring (R4-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the top's whole run of top_route_r16 missed setup at SS by 119.7 ps on 468 endpoints,
every one a result-buffer register fed from ``res_tready`` through the shifting buffer's data
selects (review row R4-1). The fan-out from one input with 500 ps of outside delay to 432
selects does not fit in what is left of the cycle, and three layouts (r13, r14, r16) and a
useful-skew trial did not close it.

Change: the three entries no longer move. A beat is written into the entry under a one-hot
write pointer, through that entry's four clock gates (enable ``capture_valid`` and the pointer,
both flops), and the registers load at every gated edge with no select. The stream reads the
entry under a one-hot read pointer through an AND-OR. ``res_tready`` reaches only the read
pointer, the valid flags and the ``res_tvalid`` flop, with the ready last in each next state.
The request rule keeps its count (at most one entry full), and a simulation assertion requires
that no beat finds its entry full.

Review outcome: four faults, all taken into the RTL before it was written. The reviewer's
lockstep simulation of the present and proposed drains (16 runs of 50,000 cycles with 1 to
90% stalls, random core resets and up to 435 start writes a run, then 12 more with long
stalls) matched on every control port in every cycle and on the data ports whenever
``res_tvalid`` was high. The findings:

* ``res_tvalid`` as its own flop needs the synchronous reset, or it stays high for a cycle
  after a reset is seen (a planted copy broke Interface, Resets). It is reset with the flags.
* The data ports differ from the shifting buffer's while ``res_tvalid`` is low (they show the
  entry under the read pointer, possibly never written). The stream rules allow it and the
  specification now says so; a lockstep check compares data only while the beat is valid.
* With ``scan_en`` high in the middle of traffic the open gates reload a waiting entry. The
  interface holds ``scan_en`` low in function, and the specification states the dependence.
* A push into the entry popped in the same cycle can never happen under the request rule, so
  the assertion is the strict form (no push finds its entry valid, pop or not).

The reviewer also advised writing the ``res_tvalid`` next state with ``res_tready`` last
(one AND and one select), which the RTL does. The output paths gain the read-pointer fan-out
and one AND-OR; the review estimated +80 to +120 ps left of today's +233 ps on ``res_tdata``.
Both are judged by the top's next run.

Checks on the RTL: the 13 runs of ``make bench`` pass (``lane_words_per_cycle`` 4.0000,
``events_per_cycle`` 3.9378). A planted request rule that allows two full entries fails
``test=reg_reset`` on the assertion at 6,128 ns, and without the assertion the same run fails
on the bench's own check ("result beat changed before it moved").

Queue assertion count
~~~~~~~~~~~~~~~~~~~~~

Reason: the testbench's fill runs showed that the assertion, as first written, could not fire.
It summed ``6'(~shifted_valid[j])``, which widens each bit before inverting it, so every entry
added 62 or 63; a build with five entries held back dropped counts without it. Two corrections
were tried on the signed-off slice:

* ``6'(!shifted_valid[j])`` alone. On a scratch copy with five held back the assertion then
  fired in ``test=fill`` and ``test=fence``, and with six it stayed quiet in all 13 runs, and
  the synthesized slice netlist stayed byte-identical (md5 3a20af4e of ``1_2_yosys.v``). But
  the front end's whole run, whose gate-level simulation starts every flop at one, then failed
  all 24 gate-level runs: the slices' queues held sixteen valid entries and four inputs before
  the first core reset reached them, and the assertion fired there.
* The same with the check held off until the first reset (a simulation-only flag). That
  changed the synthesized netlist then, so the slice's databases, views and the top built on
  them would no longer have matched the RTL, and the correction waited for the slice's next
  rebuild.

Change: the slice is now built again for the partitions' output load (Specification, "Wires
at the partitions' pins"), so the correction goes in with it. The count uses the logical
negation, and the check, with the flag that waits for the first core reset, stands inside
```ifndef SYNTHESIS``, which the flow's synthesis defines; it still stays off while
``scan_en`` is high. Checks on the RTL: the 13 runs of ``make bench`` pass on the corrected
RTL (``lane_words_per_cycle`` 4.0000, ``events_per_cycle`` 3.9378), and a scratch copy with
five entries held back (``DEPTH - 5 - pending`` in the room rule) fails ``test=fill`` at
6,622 ns and ``test=fence`` at 84,166 ns on this assertion. The front end's gate-level runs
are judged by its next whole run.

Late rule for a lane far ahead of B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: a failing input. A lane's valid marker is set at once while ``(T - B) mod 2^16`` is
below 32768, so its pointer can stand at B + 32767, and the source rule lets it send events up
to 512 past that pointer. The ingress took every event with ``d = (tag - B) mod 2^16`` of 32768
or more as late. With B at 0, lane 2 marked 0x7FBC and then sent 0x8016, 0x80E8 and 0x7FC6:
``LATE`` read 2, the counts of 32790 and 33000 never drained, and Rev B set
``STATUS.late_event``. The fence and drain model carried the same judgment and did not see it,
because its data check compared the drained counts with the accepted events only.

Change: ``vdi_ingress`` takes an event with d of 32768 or more as newer than the window, and
stalls the lane, when it lies 1 to 512 past its own lane's pointer
(``source_window``). Every other event with d of 32768 or more stays late. The same rule went
into the reference model, the fence and drain model (design rule ``OWN_WINDOW_STALL``, with an
error for a lane's own event dropped as late) and the Rev B bench's scoreboard. Rev B's late
bit takes the ingress's late strobe, so its patch needed no change. The order of judgment is in
Interface (Events).

Review outcome: no fault. The review compared the verdict of the Verilator-built ingress with
the model's rule over every (M - B, tag - B) pair (2^32, each with a random B), with no
mismatch, and ran a variant of the fence and drain model in which lanes also send events at or
before their pointer (14,784,656 states, no error, no deadlock; the old rule fails in 139
states). Scratch runs of the bench at the tag wrap (M = B + 32767 across 0xFFFF, events at
a = 1 and 512), with every lane stalled behind the held-off sink, and with random traffic and
marker jumps of 32000 to 32767 (seeds 1 to 6) passed on the new RTL and failed on the old. A
START during the stall was ignored and a core reset dropped the held word, as Interface says.
Those scratch runs are not kept. The review noted that an event outside the source rule with d of 512 to 32767 can stall
its lane for good while ``STATUS.idle`` reads 1 (as before the change), which Interface (Source
rule) now states, and that the bench's ``judge_word`` expects every event after its lane's
pointer to count, so it would report a false failure, never a false pass, on an event outside
the source rule with d of 32768 or more. No run sends one.

Checks on the RTL: ``test=quiet_lane`` now opens with the failing input and fails on the old
ingress (lane 2 took 2 words behind the stalled event, ``LATE`` read 2, the counts of 32790 and
33000 missing) and passes on the new one in both revisions. ``make bench``: 13 of 13 pass in
Rev A and in Rev B. ``make model``: the fence and drain model passes (4,708,240 states, 193 s)
and the new seeded fault fails in 368 states. The synthesized top is new, so the top is built
again from synthesis (top route record, r33). The partitions' RTL is unchanged.
