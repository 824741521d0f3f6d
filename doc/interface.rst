Interface
=========

The integrator takes electron events on four readout lanes, counts each event
into up to two of eight mask labels of its scan position, and sends the eight
32-bit counts of each completed position on a 128-bit AXI4-Stream. A
four-phase register port on its own clock configures it. This document gives
what is seen at the ports and registers, and is the reference for the
testbench.

Ports
-----

All ports except the register port are synchronous to the rising edge of
``clk``. The register port is synchronous to ``reg_clk``, which is
asynchronous to ``clk``.

=============== ===== ====== ==============================================
Port            Dir   Width  Function
=============== ===== ====== ==============================================
``clk``         in    1      Core clock, 1.06 GHz
``rst_n``       in    1      Core reset, asynchronous, active low
``lane_valid``  in    4      Lane i offers a word
``lane_ready``  out   4      Lane i takes the word offered (a flop output)
``lane_data``   in    192    Lane i word at bits 48i+47:48i
``res_tvalid``  out   1      Result beat valid
``res_tready``  in    1      Result sink takes the beat
``res_tdata``   out   128    Four 32-bit counts
``res_tlast``   out   1      Second beat of a position
``res_tuser``   out   16     Tag of the position
``reg_clk``     in    1      Register port clock, 100 MHz
``reg_rst_n``   in    1      Register port reset, asynchronous, active low
``reg_req``     in    1      Request, held until ``reg_ack`` rises
``reg_write``   in    1      1 for a write, 0 for a read
``reg_addr``    in    12     Word address
``reg_wdata``   in    32     Write data
``reg_ack``     out   1      Acknowledge
``reg_rdata``   out   32     Read data, valid while ``reg_ack`` is high
``scan_en``     in    1      Scan shift enable, 0 in functional mode
``scan_in``     in    7      Scan chain inputs
``scan_out``    out   7      Scan chain outputs
=============== ===== ====== ==============================================

A word moves on lane i in every cycle in which ``lane_valid[i]`` and
``lane_ready[i]`` are both high. ``lane_ready`` may fall while
``lane_valid`` is high, and the source must then hold its word. A beat moves
on the result stream in every cycle in which ``res_tvalid`` and
``res_tready`` are high, with the usual AXI4-Stream rules: once
``res_tvalid`` is high it stays high, with the beat unchanged, until the beat
moves.

Lane words
----------

A lane word is ``{tag[15:0], y[15:0], x[15:0]}`` (bits 47:32, 31:16 and 15:0).
A word with ``x = y = 16'hFFFF`` is a marker for ``tag``. Every other word is
an event at pixel (x, y) of scan position ``tag``.

The block keeps a window base B, the oldest position not yet drained, and a
marker pointer ``M[i]`` for each lane. B advances once a position's second
beat has been captured from its slice into the result buffer, before the
beats move on the stream, so B can count positions whose beats still wait
for ``res_tready``. All tag arithmetic is modulo 2^16.

Events
~~~~~~

Each event is judged in this order, with ``d = (tag - B) mod 2^16`` and
``a = (tag - M[i]) mod 2^16``:

#. d of 512 or more and below 32768, or d of 32768 or more with a from 1 to
   512: the event is newer than the window. The lane stalls (``lane_ready``
   stays low) until B has advanced to within 511 of the tag. The second case
   arises because a pointer can stand up to B + 32767 (see Markers), so the
   lane's own 512 positions past its pointer can lie 32768 or more past B.
#. Any other d of 32768 or more, or a of 0 or above 32768 (the tag is at or
   before ``M[i]``): the event is late. It is dropped and the late counter is
   incremented.
#. The binned pixel lies outside the frame. The event is dropped and the
   out-of-frame counter is incremented.
#. Otherwise the event is accepted and counts once into each label that its
   region code gives. An event whose code gives no label is accepted and
   counts nowhere.

Binning is ``bx = (x - X_ORIGIN) >> BIN_SHIFT`` and ``by = (y - Y_ORIGIN) >>
BIN_SHIFT``, with the difference taken as a signed 17-bit number. The pixel is
in the frame when both differences are not negative and both ``bx`` and
``by`` are at most 127.

Markers
~~~~~~~

Markers are cumulative. Marker T on lane i says that lane i sends no more
events for any position up to T. With ``a = (T - M[i]) mod 2^16`` and
``d = (T - B) mod 2^16``:

* a of 0, or of 32768 or more: a marker error. The marker is ignored and the
  marker-error counter is incremented. A repeated marker is therefore an
  error, and so is a marker behind the lane's pointer.
* Otherwise, if d is 32768 or more, the lane stalls until B has advanced. This
  keeps every pointer within half the tag range of B.
* Otherwise ``M[i]`` is set to T at once. The window never holds a marker
  whose d is below 32768, however far past B + 511 it lies.

Position T is closed once every ``M[i]`` has reached it. A closed position is
drained once every event accepted for it has been counted. Positions drain in
tag order from B, and B advances by one after each drain.

Source rule
~~~~~~~~~~~

A word is judged in the cycle after the lane takes it, so when a word stalls
the lane, at most one more word is already taken behind it. A lane whose
lookup to the front end is held also holds its markers and dropped words.

Each source must never send an event with a from 513 to 32768, that is more
than 512 past its own pointer. An event at or before the pointer (a of 0 or
above 32768) is late (Events, rule 2): it is dropped and counted. Under this
rule the lane furthest behind can still stall, when closed positions wait to
drain (at the rate of Results, or while the sink holds off) and B lags its
pointer. It waits only until those closed positions have drained, because B
then reaches its pointer + 1 and every event that it may send lies within the
window or is late. The window therefore cannot deadlock.

An event with a from 513 to 32768 has no defined outcome. With d of 512 to
32767 it can stall its lane for good, and ``STATUS.idle`` can read 1 while
the lane holds it. With d of 32768 or more it is dropped as late.

Results
-------

Each drained position leaves as two beats, both with ``res_tuser`` equal to
its tag:

====== =========== ============================================
Beat   ``tlast``   ``tdata``
====== =========== ============================================
0      0           count of label k at bits 32k+31:32k, k = 0 to 3
1      1           count of label k at bits 32(k-4)+31:32(k-4), k = 4 to 7
====== =========== ============================================

Counts are 32 bits and wrap modulo 2^32. After a drain every count of the
position's slot is zero. Results leave in tag order, one position at a time,
and the stream never sends a position twice or skips one. With ``res_tready``
held high, positions drain at one in 9 cycles in Rev A and one in 10 in
Rev B, whether empty or counted, because the drain of the next position is
requested only after the second beat of the previous one has been captured.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` rises.
#. The block performs the access, and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the rise of ``reg_ack`` until it falls.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``, and the host may then start the next access.

An access is performed exactly once. A write is performed when the block
raises ``reg_ack``, except that a write of the start register and a region
map write also wait until they have taken effect everywhere in the block.

Registers
~~~~~~~~~

``reg_addr`` is a word address. Addresses that are not listed read 0 and
ignore writes, and bits that are not listed read 0. The core reset gives
every register its reset value. A write that meets a core reset may take
effect or not, so a host must write its settings again after a core reset.

======== ============== ====== ======== ==========================================
Address  Name           Access Reset    Function
======== ============== ====== ======== ==========================================
0x000    ``CONTROL``    rw     0        [0] enable: lanes take words only while set
0x001    ``START``      rw     0        [15:0] first tag S of a scan; see below
0x002    ``X_ORIGIN``   rw     0        [15:0] x origin of the binning
0x003    ``Y_ORIGIN``   rw     0        [15:0] y origin of the binning
0x004    ``BIN_SHIFT``  rw     0        [3:0] binning shift
0x005    ``STATUS``     ro     see text [0] idle, [1] clearing, [2] late event
                                        (Rev B only, write 1 to clear), [31:16] B
                                        (advanced once a position's second beat
                                        is in the result buffer)
0x006    ``LATE``       rc     0        Late events, 32 bits, saturating
0x007    ``FRAME``      rc     0        Out-of-frame events, 32 bits, saturating
0x008    ``MARKER_ERR`` rc     0        Marker errors, 32 bits, saturating
0x100+c  ``REGION[c]``  rw     0        Region code c, c = 0 to 15: [2:0] label 0,
                                        [3] label 0 valid, [6:4] label 1,
                                        [7] label 1 valid
0x800+w  ``MAP[w]``     rw     none     Region map window, w = 0 to 2047
======== ============== ====== ======== ==========================================

``rc`` counters are read-only, and any write clears them. A counter stops at
2^32 - 1.

A write of ``REGION[c]``, ``X_ORIGIN``, ``Y_ORIGIN`` or ``BIN_SHIFT`` while
events are in the block is allowed. Each event in flight is judged by the old
or the new value of each such register, and the choice is free and can differ
between registers. Software that needs one setting for a whole scan writes it
while the block is idle.

``STATUS.late_event`` (address 0x005, bit 2) exists in Rev B only. It is set
in every cycle in which an event is dropped as late, which is the same drop
that increments ``LATE``. It then stays set until a write of ``STATUS`` with
bit 2 set clears it. A write with bit 2 clear changes nothing, and the other
bits of ``STATUS`` ignore every write. The core reset clears the bit, and the register-port reset leaves it as it is.

A late event that is dropped in the cycle in which the clearing write is
performed leaves the bit set, so that no drop goes unseen. A drop in an
earlier cycle is cleared by the write, and a drop in a later cycle sets the
bit again.

Rev A reads bit 2 as 0 and ignores every write of ``STATUS``.

A write to an ``rc`` counter clears it in the cycle in which the write is
performed. A word dropped in that same cycle is not counted, and one dropped
in the next cycle is. Around a clearing write of ``LATE`` and one of
``STATUS`` made at the same time, ``STATUS.late_event`` therefore keeps the
drops from one cycle earlier than ``LATE`` counts them.

Idle and start
~~~~~~~~~~~~~~

``STATUS.idle`` is 1 when every marker pointer equals B - 1, no event has
been accepted for a position at or after B, no drain is in progress and no
result beat is waiting, and the accumulator clear is done. The second term matters when a source has sent
events for a position that no marker has closed: those counts sit in the
accumulators, and a start write would let them drain into the next scan. ``STATUS.clearing`` is 1 while the accumulators are being cleared after
a core reset.

A write of S to ``START`` while ``STATUS.idle`` is 1 sets B to S and every
``M[i]`` to S - 1. Its ``reg_ack`` rises only after the new state has taken
effect in the whole block, so every lane word offered after ``reg_ack`` is
judged against it, and no position drains before the new scan's markers
close it. A start write while not idle is ignored (``START`` keeps its
value), and is still acknowledged. Reset gives the same state as a start
write of 0.

Lane words must not be offered from the start write until its ``reg_ack``.
The outcome of a word offered in that time is undefined. The block can judge
it against the old state and still take the start, with ``STATUS.idle``
reading 1 afterwards, and the count of an event accepted that way stays in
its slot and drains with the new scan's position that shares the slot, which
corrupts the new scan.

Region codes and the map
~~~~~~~~~~~~~~~~~~~~~~~~

The region map gives each binned pixel (bx, by), 0 to 127 each, a 4-bit code.
``REGION[c]`` expands code c into up to two labels. A code whose two labels
are valid and equal counts each event once into that label.

The map is stored as 1024 words of 64 bits, 16 codes a word. Pixel (bx, by)
lies in word ``{by[0], bx[0], by[6:1], bx[6:5]}`` at nibble ``bx[4:1]``
(bits 4n+3:4n of the word for nibble n). ``MAP[w]`` gives half ``w[0]`` of
word ``w[10:1]``: half 0 holds nibbles 0 to 7 and half 1 nibbles 8 to 15.

A write of half 0 only loads a staging register. A write of half 1 writes
the word as the staging register and the new half together. To change a
word, software writes half 0 and then half 1. A read of either half returns
that half of the stored word, never the staging register. The staging
register has no reset, and keeps its value through a core reset. The map
has no reset, and its contents after power-up are undefined, so software
must load the whole map before a scan.

A map access makes the lookups of its bank wait for one cycle. A lookup that
is in the block when a map write is performed is judged by the old or the
new word, and the order is free. Software must load the map while no
events are offered.

Accumulation rules
------------------

These rules give the outcome wherever requests meet on one count or port.

* Increments from one cycle or from many cycles to one count of one position
  all add. None is lost, whatever the spacing, including an increment every
  cycle to one count.
* An increment and a drain of one position: every event accepted before the
  position closed is in the drained counts. No event of a later position that
  shares the slot is in them.
* Read-port arbitration in each accumulator bank (Rev A): a drain read wins
  the bank's read port against an increment. Rev B: once every bank of the
  slice has passed its fence for the drained slot (cycle c), the drain takes
  all four read ports together, one cycle after the decision. It is decided
  in the first cycle from c on in which no bank has an increment waiting, and
  in cycle c + 6 at the latest, so the drain is granted in cycle c + 1 when
  the banks are quiet and by cycle c + 7 under a back-to-back hot spot.
  Counted from c, increments hold the read ports for at most seven cycles
  (c to c + 6) and the drain reads in the eighth (c + 7), which is the
  requirement's eight cycles. The six cycles lost are counted from the quiet
  grant in c + 1. Either way the drained counts are the same. Only the
  timing differs.
* A register access to the map against lookups in one bank: both are
  performed, in an order that is free (see above).
* A start write against traffic: forbidden, with an undefined outcome (see
  "Idle and start").

Resets
------

``rst_n`` and ``reg_rst_n`` are independent. Both clocks must run while
either reset is low.

============= ========================== ==============================
Reset         Minimum length             Clears
============= ========================== ==============================
``rst_n``     8 cycles of ``clk``        the whole core except the map,
                                         its staging register and the
                                         register port handshake
``reg_rst_n`` 4 cycles of ``reg_clk``    the register port handshake
              and 4 of ``clk``,
              whichever is longer
============= ========================== ==============================

A core reset alone:

* drops every word in flight and every count, B and the marker pointers
  return to the state of a start write of 0, and every register returns to
  its reset value;
* holds ``lane_ready`` and ``res_tvalid`` low from the first edge at which it
  is seen until the accumulators have been cleared. A beat that was offered
  and had not moved is withdrawn, which is the one exception to the
  AXI4-Stream hold rule;
* clears every accumulator of every slot after it ends, which takes 128
  cycles of ``clk`` plus the reset synchronizer, with ``STATUS.clearing`` set
  meanwhile;
* leaves the register port working. An access that the core performed
  before the reset completes with the data that it read. An access that was
  waiting, or was under way in the core when the reset came, is performed
  once after the reset ends.

A register-port reset alone:

* holds ``reg_ack`` low, and performs no access while it lasts. The host must
  lower ``reg_req`` while ``reg_rst_n`` is low, because a request that is
  still high after the reset is taken as a new access;
* leaves the core, its registers and the traffic unchanged. An access that
  was not yet performed is never performed. One already performed stays
  done.

After a core reset in mid-scan, software must wait for ``STATUS.idle`` and
write ``START`` before traffic resumes.

Partition ports
---------------

These ports join the top's own logic to the front end (``vdi_frontend``) and
the four slices (``vdi_slice``). All are synchronous to ``clk``. Every
partition also has ``clk``, ``rst_n`` (the synchronized core reset, used as
a synchronous reset), ``scan_en``, ``scan_in`` and ``scan_out`` (one chain).

Position p below is ``tag[8:0]``, the place of a position in the window.
Position p lives in slice ``p[1:0]`` at slot ``p[8:2]``.

Front end
~~~~~~~~~

=============== ===== ====== ================================================
Port            Dir   Width  Function
=============== ===== ====== ================================================
``lk_valid``    in    4      Lookup from lane i
``lk_ready``    out   4      Front end takes lookup i (a flop output)
``lk_pos``      in    36     Lane i position p at bits 9i+8:9i
``lk_pixel``    in    56     Lane i ``{by[6:0], bx[6:0]}`` at bits 14i+13:14i
``lk_epoch``    in    8      Lane i epoch at bits 2i+1:2i
``cfg_req``     in    1      One-cycle request
``cfg_write``   in    1      Write
``cfg_addr``    in    12     Register word address (``REGION`` or ``MAP``)
``cfg_wdata``   in    32     Write data
``cfg_ack``     out   1      One-cycle acknowledge
``cfg_rdata``   out   32     Read data, valid with ``cfg_ack``
``incK_valid``  out   1      Bundle for slice K, K = 0 to 3
``incK_ready``  in    1      Slice K takes the bundle
``incK_entry``  out   128    Four entries, entry j at bits 32j+31:32j
``incK_events`` out   12     Events in the bundle by epoch, epoch e at 3e+2:3e
``ret_events``  out   12     Events dropped for no label, by epoch, this cycle
=============== ===== ====== ================================================

An entry is ``{valid, slot[6:0], count[7:0][2:0]}``: bit 31 valid, bits
30:24 the slot, and the increment of label k at bits 3k+2:3k. The entries of
one bundle have different slots. The front end sends at most one request
acknowledge for each ``cfg_req``, and the top sends no new ``cfg_req`` until
then. A core reset clears both sides.

Slice
~~~~~

=============== ===== ====== ===============================================
Port            Dir   Width  Function
=============== ===== ====== ===============================================
``inc_valid``   in    1      Bundle valid
``inc_ready``   out   1      Slice takes the bundle (a flop output)
``inc_entry``   in    128    Four entries, as above
``inc_events``  in    12     Events in the bundle by epoch
``ret_events``  out   12     Events taken by the input register, by epoch
``drn_req``     in    1      One-cycle drain request, only while ``drn_ready``
``drn_slot``    in    7      Slot to drain
``drn_ready``   out   1      Slice can take a drain request
``drn_valid``   out   1      Drain beat
``drn_last``    out   1      Second beat
``drn_data``    out   128    Counts, as on the result stream
=============== ===== ====== ===============================================

``ret_events`` reports, one cycle after a bundle is taken, the event counts
that it carried. ``drn_ready`` is low during the accumulator clear and from a
drain request until its last beat. The two beats of a drain leave in
consecutive cycles, and the top must be able to take both when it sends the
request.
