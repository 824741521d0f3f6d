Top control mutants
===================

The top's draw on the current RTL (the top's ``signoff run --only bench,mutants`` of r17, commit ``75bfe29``) leaves seven control
survivors, so the runs catch 13 of 20 against a bar of 14. We took each survivor in turn, found
the entry, input or slice that it touches in the draw's instrumented netlist, and looked for a
legal input that shows it at the ports. None was found. For five of them the state in which the
mutation acts cannot be reached, or the value it changes is never used. The other two change
only timing that Interface leaves free, and the counts and the order of the results stay the
same. The testbench is therefore unchanged, and the top's mutant figure stays at 13 of 20.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Reason that no legal input shows it
   * - 93
     - The tracker's epoch retires without waiting for an event stamped in the cycle that
       closed it
     - A drain can start a few cycles earlier, so result beats, B and the release of a window
       stall move earlier. The counts are the same.
     - The event belongs to a later position R, which drains after the closed position, in
       the fastest case 16 cycles after the early retire. The event reaches its slice within
       about 9 cycles (below).
   * - 95
     - Inputs 0 to 2 add nothing into entry 12 of slice 2 bank 3 while the head waits
     - none
     - While the head waits, an input meets at most 12 valid entries (0 to 11)
   * - 102
     - Input 2 never adds into entry 13 of slice 3 bank 1
     - none
     - An input meets at most 13 valid entries (0 to 12)
   * - 107
     - Slice 3 bank 2 loads its drain slot in every cycle except the one with the drain
       request, so the drain checks its fence against ``drn_slot`` of the cycle before
     - none
     - ``drn_slot`` gives the slot of B one cycle late, so in the cycle before the request it
       shows B or B - 1, which share a slot in slice 3
   * - 108
     - Entry 2 of slice 3 bank 3 stays open after its label 6 increment reaches 32
     - An input that would open a new entry adds into entry 2 instead. The queue then holds
       one entry fewer, which can move ``lane_ready`` earlier. The counts are the same.
     - An entry closes at 32 in every other place and gains at most 7 a cycle, so it reaches
       entry 2 with at most 38. It stays there for one cycle, or two with a drain read, and
       leaves with at most 52, so the 6-bit increment never wraps
   * - 110
     - Slice 1's ``drn_valid`` has no reset
     - none
     - The slice holds ``drn_valid`` high through a core reset and sends two stray beats as
       the reset ends, but the drain controller's slice select is cleared by the same reset
       and selects no slice before the accumulator clear is done
   * - 111
     - Input 0 adds into entry 15 of slice 2 bank 3 when its slot differs
     - none
     - An input meets at most 13 valid entries (0 to 12)

The entries and inputs were read from the instrumented netlist. For example, mutant 102
compares register ``_15054_`` (clocked by the gate of ``u_slice3.u_bank1.u_queue.g_entry[13]``)
with ``_15025_``, which loads bits 94:88 of the slice's ``inc_entry`` (input 2).

Merge-queue depth (95, 102, 111)
--------------------------------

A bundle in the input register in cycle c was admitted by the room test in cycle c - 2, with at
most 10 - p entries valid (p inputs in the register then). The register's p inputs and the next
bundle's four can insert before cycle c, and the head issues in cycle c - 2 or c - 1, because
one bank's drain reads are at least seven cycles apart (Specification, "Slice"). An input
therefore meets at most 13 valid entries, and at most 12 while the head waits for a drain read.
We checked the bound with a search of all states of a count model of one queue (valid entries,
inputs in the register, registered ready, any take and any coalescing, drain reads seven or more
cycles apart). The model is a scratch script and is not kept in the repository.

.. code-block:: text

   states 715, most valid 16, most valid met by an input 13, the same while the head waits 12, overflow False

The probe of ``test=fill`` gives the same depths on the RTL (merge-queue fill record): entry 15
is seen valid, but no input meets an entry past 12, or past 11 while the head waits.

Early epoch retire (93)
-----------------------

The mutant acts only in the cycle after a close that leaves one epoch pending, when the pending
epoch's count is zero and an event was stamped in the closing cycle. Every event stamped
before that cycle has then retired, so the event waits only behind the other lanes' words of the
same cycle in its lookup bank (three cycles), a map access to that bank (one cycle) and merge
queues that hold retired entries alone. Such a queue was last given a bundle at least five
cycles before the early retire, and at one issue a cycle it takes bundles again before the event
arrives. The event's position cannot drain before the position closed in that cycle has
drained, and in the case below the next drain started 11 cycles after that one.

We built a scratch copy of the RTL with the mutation and a probe (neither kept) and ran
``test=fence`` with seed 1. Its sweep of an event across the close of the position before it
met the mutant's condition once, with B equal to the closed position, which is the fastest
case. The four events of position 4037 came from one pixel, so they queued in one front-end
bank:

.. code-block:: text

   P93 12581 fire: stamp 1111 epoch 1 oldest 0 pending 1 dp 4035 base 4036
   P93 12586 +5 drain start slice 0 slot 113
   P93 12586 +5 take 0010
   P93 12589 +8 take 0010
   P93 12597 +16 drain start slice 1 slot 113

The last of the events was taken by slice 1 eight cycles after the early retire, and the
drain of 4037 started in slice 1 eight cycles later. The run passed.

What was run
------------

* The draw's mutant build, rebuilt with the same command in a folder of our own
  (a scratch folder), ran the seven survivors in every run but ``test=quiet_lane`` with
  seeds 2 and 3 (154 runs), and mutants 93 and 108 in ``test=random`` with seeds 2 to 41. All
  runs passed.
* ``make bench`` (13 runs with ``test=fill``) passed on the committed RTL.
* ``make revb-bench`` (13 runs) passed. It applied the Rev B patches as they stand in the
  working tree, which differ from the committed ones and are still being rewritten.
* ``signoff run signoff/vdi_top.toml --only bench,mutants -j 3`` (a second run on the same RTL).
  Its bench check passed, but the twelve runs took 44 s on a machine at a load of about 9,
  against 29 s in the top's ``signoff run --only bench,mutants`` of r17. ``test=quiet_lane`` took 20.1 s of it. The survivors are
  the same seven as in the top's ``signoff run --only bench,mutants`` of r17 (all-module survivors 16 and 26), and five other
  mutants moved between caught and hung, which both count as caught.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 113 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 946 s
           fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - the top's ``signoff run --only bench,mutants`` of r17
     - 28 of 30 (bar 26)
     - 13 of 20 (bar 14)
   * - the second run on the same RTL
     - 28 of 30 (bar 26)
     - 13 of 20 (bar 14)

What failed or was not checked
------------------------------

* The top's control mutants stay below their bar (13 of 20 against 14). No test was added,
  because none of the seven survivors can be shown at the ports by a legal input. The draw and
  the design are unchanged.
* Mutants 93 and 108 change port timing that Interface does not bound. A check of that timing
  would follow the RTL and not the specification, so none was written.
* The bound for mutant 93 rests on the reasoning above and one measured case. We did not search
  all input sequences for a longer delay of the stamped event.
* Gate-level runs and coverage were not run.
* Three of the survivors (95, 102, 111) sit in coalescing logic of queue entries 12 to 15 that
  no input can meet, so that logic can never act. Limiting each input's compare to the entries
  that it can meet would remove it, which is a change of the slice's RTL. The slice's rebuild
  for r27 changed only its constraints and the queue assertion, so that logic is still there.

Draw of r33
-----------

The mended ingress of r33 gave a new draw. The top's whole run ``top_route_r33`` catches 28 of
30 mutants over all modules and 13 of 20 in control logic, and Rev B's top (``revb_top_b8``) had
the same control survivors, except that one of its own lay in Rev B's arbiter. We traced each
survivor to its entry, input or register in the draw's instrumented netlist (registers named
by the clock gate that clocks them) and looked again for a legal input that shows it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no legal input shows it
   * - 93
     - The tracker's epoch retires without waiting for an event stamped in the closing cycle
     - The event reaches its slice at most 10 cycles after it is taken, and the drain of its
       position starts 15 cycles after at the earliest (16 in Rev B)
   * - 95
     - Inputs 0 to 2 do not load entry 12 of slice 2 bank 3 while the head waits
     - While the head waits, an input meets at most 12 valid entries (0 to 11)
   * - 101
     - Input 2 never adds into entry 13 of slice 3 bank 1
     - An input meets at most 13 valid entries (0 to 12)
   * - 106
     - Slice 3 bank 2 loads its drain slot in every cycle except the drain request
     - The held ``drn_slot`` is the slot of B or B - 1, which share a slot in slice 3
   * - 107
     - Entry 2 of slice 3 bank 3 stays open after its label 6 increment reaches 32
     - The increment stays at 59 or below, so the 6-bit add never wraps and the counts are the
       same. Only the number of entries in use changes, which can move ``lane_ready``, and
       Interface leaves that timing free
   * - 109
     - Slice 1's ``drn_valid`` has no reset
     - The drain controller's slice select is cleared by the same reset and set again only by
       a request, which waits for ``drn_ready`` after the 128-cycle clear
   * - 110
     - Input 0 adds into entry 15 of slice 2 bank 3 when its slot differs
     - An input meets at most 13 valid entries (0 to 12)

Rev B's 95, 101, 108, 109 and 112 touch the same places with the same entries and inputs. Its
survivor 110 (slice 2's arbiter, ``increments_waiting`` inverted) is now caught: the aging run of
Rev B's bench tries every hot-spot length in each of the four slices, and under the mutant slice
2's quiet drains took 30 cycles and its hot-spot drains 24 (Specification, "Rev B testbench").
Rev B's top then reads 14 of 20 (``revb_top_mut9``, ``--only bench,mutants``, and the whole run
``revb_top_b9``), but 13 of 20 by the design bench alone, which is what a release counts.

Merge-queue bound
~~~~~~~~~~~~~~~~~

A bundle in the input register in cycle c was admitted by ``room`` in c - 2 with V + p of 10 or
less, and the bundle taken in c - 2 adds at most four more. The head misses an issue only in a
drain-read cycle (Rev B: the drain's single grant cycle), and one bank's drain reads are at
least seven cycles apart. An input therefore meets at most 13 valid entries, and at most 12
while the head waits. We checked the bound with SBY (abc pdr) on the slice RTL, with any
bundles and any drain requests that ``drn_ready`` allows, the clock-gated flops rewritten as
enable flops and the register file's read data left free:

.. list-table::
   :header-rows: 1

   * - Property
     - Rev A
     - Rev B
   * - no input while entry 13 is valid, no input with the head waiting while entry 12 is
       valid, valid entries contiguous (banks 1 and 3)
     - proved (bank 3 68 s, bank 1 373 s)
     - proved (10 s each)
   * - the same with the limit one entry lower
     - fails at step 137
     - fails at step 139

The same properties now stand as ``make model-queue`` (Protocol models, "Merge-queue bound").
In its one full run Rev B proved in every bank and Rev A in bank 3, while Rev A's banks 0 to 2
ran out at 900 s. A run with a limit of 3,300 s proved bank 2 in 139 s, and banks 0 and 1 ran
out again, so the committed check has not yet repeated the scratch proof of bank 1.

For mutant 107 a one-bank model of the Rev A queue with the mutation kept every increment at
59 or below (proved in 5.7 min), and the mutant took an increment past 35 at step 14, so it does
act on legal traffic, only without a visible effect.

Runs on the draw's mutant build, rebuilt from sign-off's commands in a folder of our own:
every survivor in all 12 runs (Rev A 72 runs, Rev B 60) passed, and with no mutant all 12 runs
passed. For mutant 93 a probe in a scratch copy of the RTL with the mutation, in random and
grid searches (about 2,050 early retires on Rev A and 1,090 on Rev B, with four lanes on one
lookup bank, map reads at that bank, filled merge queues, follow-on events and ``res_tready``
toggled), found no case in which a drain started before the stamped event reached its slice:

.. code-block:: text

   P93 174703 accept lane 3 pos 79 epoch 3
   P93 174704 fire stamp 1111 pending 1 dp 15949
   P93 174713 take slice 3 pos 79 (+10 from accept)
   P93 174718 drain slice 3 pos 79 margin 5 (+15 from accept)

Not checked in this draw:

* The one-bank models, the probe and the searches are scratch work and are not kept in the
  repository. The probe was never run against a design with a known miss.
* Only the queues of banks 1 and 3 were proved. The limit of four per label in a bundle comes
  from the front end's combiner and is not stated in Interface.
* For 107, that no input adds into two entries at once was not proved (PDR ran 45 minutes
  without a verdict). The reason rests on a count that lands exactly at the limit.
* 106 and 109 rest on reasoning over the RTL alone. The bound for 93 rests on the reasoning and
  the searches above, not on a proof.
* The testbench for the top is unchanged, and the top's control mutants stay at 13 of 20.
