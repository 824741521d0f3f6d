Drain rate
==========

The specification had the result stream carrying one position in two cycles, from the two beats
of a drain alone. We measured the rate in a scratch simulation of the RTL (Verilator, built as
``make bench`` builds the bench), with a copy of the testbench that has one extra run. That run
is not kept in the repository.

The run loads code 3 everywhere with ``REGION[3] = 0xC9`` (labels 1 and 4), starts at S = 1000,
sends 867 events into positions S + 10 to S + 499 (1 to 4 events in each of S + 10 to S + 259,
then every second position), and then closes S to S + 998 on all four lanes, once with one
marker for S + 998 on each lane and once with a marker for every position. ``res_tready`` stays
high. The figures are the cycles between consecutive beats with ``tlast``, from the sixteenth
position on.

=========== ================ ======================= ===================== ================
Revision    Markers          Counted (245 intervals) Empty (494 intervals) All (984)
=========== ================ ======================= ===================== ================
Rev A       one a lane       9 / 9 / 9               9 / 9 / 9             9 / 9 / 9
Rev A       every position   9 / 9 / 9               9 / 9 / 9             9 / 9 / 9
Rev B       one a lane       10 / 10 / 10            10 / 10 / 10          10 / 10 / 10
Rev B       every position   10 / 10 / 10            10 / 10 / 10          10 / 10 / 10
=========== ================ ======================= ===================== ================

Each cell is median / min / max in cycles a position. Seed 2 gave the same figures. Both beats
of a position leave in consecutive cycles. The rest of the 9 cycles is the request, the
slice's read and the capture, because the drain controller requests a position only after the
second beat of the one before has been captured. Rev B's drain takes one cycle more.

The workload closes one position in 64 cycles, so the output has a margin of about 7 times in
Rev A and 6.4 times in Rev B. Drains that meet increments (Rev B's arbitration under a hot spot)
were not part of this run.
