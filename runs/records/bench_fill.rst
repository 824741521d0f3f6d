Merge-queue fill
================

Commit ``ff3bd88`` changed the merge queue's room rule from 16 - 8 - p to 16 - 6 - p valid
entries (p inputs in the bank's input register), so that all 16 entries of a queue can hold an
entry. No run of the testbench reached the new entries. We read each queue through a probe
(below) in two runs of ``test=fence``, one under each rule. Its deepest stimulus, four bundles
of four new slots, reached entry 12 and met an input at entry 10 at most, under both rules.

Fill stimulus
-------------

A queue can reach entry 15 only when ten entries and inputs stand at a room test, every input
from then to the insert of the bundle that the test admits needs a new entry (the eight of the
two following bundles among them), and a drain read of the same bank falls in those three
cycles. The testbench offers five bundles of new slots in consecutive cycles. The first
has three slots of the bank and the others four. The drain read of the position at B is moved
across the burst by the gap between that position's markers and the burst. Two more patterns
run at every gap. In one the first bundle has four slots, which overflows a queue that holds
back only five entries. In the other the fifth and sixth bundles repeat the fourth bundle's
slots in rotated lane order, so inputs add into entries 9 to 12. Every bank of every slice is
filled in turn, and every count is checked by the scoreboard when its position drains.

No port shows a queue's entries. Sign-off's bench may not reach inside the design, and the
same bench runs on netlists and mutated designs, which lack those names. The probe (queue valid flags,
coalesce flags, input register and issue of all 16 queues) is therefore compiled only when
``VDI_QUEUE_PROBE`` is defined, which ``make bench`` does. The new ``test=fill`` fails unless
entry 15 of every bank was seen valid, and fails at once without the probe. Sign-off takes at
most twelve runs and already had twelve, so its bench runs the same bursts at the end of
``test=fence``, over gaps of 6 to 10 cycles in place of 3 to 13, judged by the scoreboard alone.
The design check read the bench as sign-off builds it:

.. code-block:: text

   bench/runs    pass  12 runs (at most 12)
   bench/inside  pass  0 places where the bench reaches inside the design

Results
-------

The runs were built as ``make bench`` builds the testbench (Verilator, ``-j 2``, seed 1) from
the committed RTL (``bench_fill_d6``) and from copies of it in which only the number held back
was changed (``bench_fill_d8``, ``bench_fill_d5``). The probe figures are the same in all 16
banks except where the run stopped early.

.. list-table::
   :header-rows: 1

   * - Run
     - Held back
     - Deepest valid entry
     - Deepest valid entry while an input waits
     - Deepest entry that takes an input
     - The same, while the head waits
     - ``test=fill``
     - ``test=fence``
   * - ``bench_fill_d8``
     - 8
     - 13
     - 10
     - 5
     - 4
     - fails (entry 15 never valid in any bank)
     - passes
   * - ``bench_fill_d6``
     - 6
     - 15
     - 12
     - 12
     - 11
     - passes
     - passes
   * - ``bench_fill_d5``
     - 5
     - 15
     - 13
     - 12
     - 11
     - fails (lost count)
     - fails (lost count)

.. code-block:: text

   bench_fill_d8  BENCH FAIL 102052.536 ns fill: entry 15 of slice 0 bank 0 was never valid
   bench_fill_d5  BENCH FAIL 10286.296 ns fill: position 140 label 0: count 18, expected 19
   bench_fill_d5  BENCH FAIL 87815.128 ns fence: position 9512 label 0: count 16, expected 17

In ``bench_fill_d6`` all 13 runs of ``make bench`` passed, and ``test=fill`` and ``test=fence``
also passed with seeds 2 and 3. The workload still measures four lane words a cycle:

.. code-block:: text

   FIGURE lane_words_per_cycle 4.0000
   FIGURE events_per_cycle 3.9378

Sign-off's bench check passed on the committed RTL for the top (16 of 16 items) and the slice
(15 of 15). In the top's bench check ``test=fence`` took 7.0 s (3.3 s before the fill bursts,
in a run of our own), and the twelve runs took 34.9 s together on the loaded machine, against
the 40 s that sign-off asks for. Most of it is ``test=quiet_lane`` (16.4 s).

The queue assertion
-------------------

The assertion that no fresh input meets a full queue did not fire in ``bench_fill_d5``,
although inputs were dropped. The free count adds ``6'(~shifted_valid[j])``, and the size cast
widens the bit to six bits before it is inverted, so each entry adds 62 or 63. Over 16 entries
the count is 32 plus the number of free entries, modulo 64, and the assertion cannot fail with
16 entries. A print from a scratch copy of the queue in the cycle of the first drop:

.. code-block:: text

   34368000 vdi_tb.dut.u_slice2.u_bank3.u_queue V=0001111111111111 in=1111 fresh=1111
            issue=0 free=35 inserted=1110000000000000

With the term written as ``6'(!shifted_valid[j])`` (a logical negation is one bit wide) in a
scratch copy, the assertion fired in both runs with five held back and stayed quiet in all 13
runs with six:

.. code-block:: text

   [6622000] %Error: vdi_slice_merge_queue.sv:210: Assertion failed in
             vdi_tb.dut.u_slice0.u_bank0.u_queue: 'assert' failed.

The correction is now in the RTL with the slice's rebuild for the partitions' output load
(RTL freeze record, "Queue assertion count"): the 13 runs pass on it, and the scratch copy with
five held back fails ``test=fill`` at 6,622 ns and ``test=fence`` at 84,166 ns on it.

Mutants
-------

``signoff run --only bench,mutants`` on the committed RTL with the new fence run
(``bench_fill_mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``vdi_top``
     - 28 of 30 (bar 26), survivors 16 and 26
     - 13 of 20 (bar 14), survivors 93, 95, 103, 108, 109, 111 and 112
   * - ``vdi_slice``
     - 28 of 30 (bar 26), survivors 12 and 24
     - 18 of 20 (bar 14), survivors 100 and 101

The numbers of this draw follow the new RTL. Survivors 95, 103 and 112 are the ones numbered
95, 102 and 111 in the earlier draw. Mutant 25 (input 1 adding into entry 11 of slice 1 bank
3) was a survivor and is now caught by ``test=fence``, through the repeat pattern of the fill
bursts.

The three queue survivors cannot be reached by any legal input under the new rule either,
because they act only when an input meets entries that no input can meet.

* 95 drops the add of inputs 0 to 2 into entry 12 of slice 2 bank 3 in a cycle in which the
  head does not issue. An input meets 13 valid entries only if the bank missed an issue in one
  of the two cycles before, so a drain read would be needed in two cycles out of three.
* 103 stops input 2 from adding into entry 13 of slice 3 bank 1, and 112 lets input 0 add into
  entry 15 of slice 2 bank 3 with a slot that differs. An input meets at most 13 valid
  entries (entry 12).

The bound follows from the rule. A bundle in the input register in cycle c was admitted at
the room test in c - 2 with at most 10 entries and inputs, and the bundle taken in c - 2 adds at
most four more. The head issues in c - 2 or c - 1, because one bank's drain reads are at least
seven cycles apart, so at most 13 entries are valid in c. The fill runs reach this bound and
no more. A search of all states of a count model of one bank (entries, inputs in the input
register, the registered ready, any take and any coalescing, drain reads at least three cycles
apart) gives the same figures. The model is a scratch script and is not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - Held back
     - Most valid entries
     - Most valid entries that an input meets
     - The same, while the head waits
     - Overflow
   * - 8
     - 14
     - 11
     - 10
     - no
   * - 6
     - 16
     - 13
     - 12
     - no
   * - 5
     - 16
     - 14
     - 13
     - yes

The slice's draw has three more of this kind. Survivor 12 never lets entry 15 of bank 1 take
an input, and no input meets entry 15. Survivor 24 ORs input 3's register into the data that
entry 15 of bank 0 loads. Entry 15 is filled only by the fourth of four new slots, which is
input 3, so the data is unchanged. Survivor 100 never lets the head take an input. A matching
input then opens an entry of its own, which costs an entry but no count, and the room rule
already counts every input as a new entry. Survivor 101 is the drain-valid reset, for the
reason given for the top's 111 in the open items.

The slice passed without the two sequential equivalence proofs that a loaded machine once cut
short. Both were decided here (mutants 21 and 32, equivalent after 13.7 s and 13.0 s of the
proof's 20 s of CPU time), and with both counted as survivors the all-module figure would still
be 26 of 30. At the top, the proof logs of all nine survivors are empty, so no proof reached a
verdict on them, and the proof files were deleted with the run, so the cause was not found.

Survivor 109 keeps entry 2 of slice 3 bank 3 open after its low increment reaches 32. An entry
closes at 32 everywhere else and gains at most 7 a cycle, so it arrives at entry 2 with at most
38. It stays there one cycle, or two with a drain read, so it ends below 64, the 6-bit add does
not wrap, and the drained counts are the same. The reasons given for 93, 108 and 111 in the open items
do not depend on the queue and were not looked at again.

What failed or was not checked
------------------------------

* The top's control-logic mutants stay below their bar (13 of 20 against 14).
* The queue assertion could not fail as first written (above); its correction went in with
  the slice's rebuild for r27 (RTL freeze record, "Queue assertion count").
* ``test=fill`` is not a sign-off run, and sign-off's ``test=fence`` does not check that entry
  15 was reached. The gaps of both follow the latency from a marker to the drain read, so a
  change of that latency can move the read out of the burst. ``test=fill`` would then fail on
  entry 15, but ``test=fence`` would still pass.
* Coverage and the gate-level runs were not run with the new fence run, and neither were the
  Rev B configurations, whose ``test=fence`` now carries the fill bursts too.
* The machine ran at a load of about 18 on 15 cores during these runs.
