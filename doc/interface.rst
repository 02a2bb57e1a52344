..
   ===========================================================================
   interface.rst : ports, formats and registers of Lingcod-AGG
   ===========================================================================

=====================================
Lingcod-AGG interface specification
=====================================

Lingcod-AGG packs Ethernet frames into MoCA 2.0 aggregates, splits each
aggregate over two bonded channels, and on the way back reorders the fragments
and restores the frames. This document specifies what is seen at the ports and
registers, completely enough to verify the block from it. The design itself is
described in the Lingcod-AGG design specification.

1 Ports
=======

The block has one core clock domain (``clk``) and one register-ring domain
(``ring_clk``). The table below lists every port. Sides refer to the block's
floorplan.

======================== ===== ===== ========== ====================================
Port                     Dir   Width Clock      Function
======================== ===== ===== ========== ====================================
``clk``                  in    1                core clock, 120 MHz
``rst_n``                in    1                core reset, asynchronous, active low
``s_axis_tdata``         in    32    clk        Ethernet in, frame bytes
``s_axis_tkeep``         in    4     clk        Ethernet in, byte enables
``s_axis_tlast``         in    1     clk        Ethernet in, last beat of a frame
``s_axis_tvalid``        in    1     clk        Ethernet in, beat valid
``s_axis_tready``        out   1     clk        Ethernet in, beat accepted
``m_axis_tdata``         out   32    clk        Ethernet out, frame bytes
``m_axis_tkeep``         out   4     clk        Ethernet out, byte enables
``m_axis_tlast``         out   1     clk        Ethernet out, last beat of a frame
``m_axis_tvalid``        out   1     clk        Ethernet out, beat valid
``m_axis_tready``        in    1     clk        Ethernet out, beat accepted
``bbN_tx_data``          out   32    clk        channel N transmit word
``bbN_tx_last``          out   1     clk        channel N last word of a fragment
``bbN_tx_valid``         out   1     clk        channel N word valid
``bbN_tx_ready``         in    1     clk        channel N word accepted
``bbN_rx_data``          in    32    clk        channel N receive word
``bbN_rx_last``          in    1     clk        channel N last word of a fragment
``bbN_rx_valid``         in    1     clk        channel N word valid
``bbN_rx_ready``         out   1     clk        channel N word accepted
``ring_clk``             in    1                register ring clock, 25 MHz
``ring_rst_n``           in    1                ring reset, asynchronous, active low
``ring_in_data``         in    8     ring_clk   ring byte from the previous node
``ring_in_valid``        in    1     ring_clk   ring byte valid
``ring_out_data``        out   8     ring_clk   ring byte to the next node
``ring_out_valid``       out   1     ring_clk   ring byte valid
``scan_en``              in    1                scan shift enable
``test_mode``            in    1                test mode, bypasses reset synchronizers
``scan_in``              in    8                scan chain inputs
``scan_out``             out   8                scan chain outputs
======================== ===== ===== ========== ====================================

N is 0 or 1. Every stream (``s_axis``, ``m_axis``, ``bbN_tx``, ``bbN_rx``)
moves one word on each rising edge of ``clk`` at which its valid and ready are
both high. A source never withdraws a valid word before it is taken, and never
changes the word while it waits. In functional mode ``scan_en`` and
``test_mode`` are held at 0.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

``clk`` runs at 120 MHz (8.333 ns) and ``ring_clk`` at 25 MHz (40 ns). The two
are asynchronous. In scan shift both are driven at 20 MHz with ``scan_en`` and
``test_mode`` at 1.

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The internal core reset therefore ends on the
second rising edge of ``clk`` after ``rst_n`` rises, and the internal ring
reset on the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
The reset values of all registers are given in section 7.

While the core is in reset, ``s_axis_tready``, ``m_axis_tvalid``,
``bbN_tx_valid`` and ``bbN_rx_ready`` are low, so no port accepts or offers a
transfer. A core reset alone has these effects:

* Every frame, aggregate and fragment in flight is dropped, on both paths.
* The node table, the limits, the queues, the receive windows and all
  counters return to their reset values.
* The ring keeps passing frames. An access to any register while the core is
  in reset ends with the error status (section 6).
* After the reset, the transmit sequence of every destination restarts at 0
  with the restart flag set (section 3.6), and every receive window starts
  unsynchronized (section 4.1).

While the ring is in reset, ``ring_out_valid`` is low. A ring reset alone
loses the ring frame in flight and leaves traffic, the node table, the limits
and the counters untouched. An access that the ring frame had already passed
to the core completes in the core, but its status and read data are lost with
the frame. Neither reset alone can repeat or lose a later access.

Each stream port keeps a flag, outside the core reset, that tells whether
the last word it moved ended a frame or fragment. The flags, and the
handshake that passes ring accesses to the core, are reset only while
``rst_n`` and ``ring_rst_n`` are both asserted. At power-up the two resets
must therefore be asserted together, overlapping, before either is
released. After a core reset a
packet cut by it is finished as follows, before any other transfer on that
port:

* On ``s_axis`` the rest of the cut frame is taken and discarded up to
  ``s_axis_tlast``. It is not counted.
* On ``bbN_rx`` the rest of the cut fragment is taken and discarded up to
  ``bbN_rx_last``. It is not counted.
* On ``m_axis`` the cut frame is ended by one beat with ``m_axis_tlast``
  set and ``m_axis_tkeep`` 4'b1111. Its four bytes are the complement of the
  FCS that the bytes already sent would need, so the frame fails every FCS
  check.
* On ``bbN_tx`` the cut fragment is ended by one word of value 0xFFFFFFFF
  with ``bbN_tx_last`` set. The fragment then holds fewer words than its
  header announces, which marks it as cut (section 4.3). Where that word
  takes the place of header word 1, it announces more payload than any
  fragment holds, and where it takes the place of the last payload word,
  the frame that ends there fails its FCS check.

The output ports offer their ending word one cycle after the internal reset
ends, when the ready outputs rise, whether or not other traffic follows.

The first cycle after a reset ends behaves like any other: a transfer offered
on any port in that cycle is handled normally. Because every ready output is
registered, ``s_axis_tready`` and ``bbN_rx_ready`` rise one cycle after the
internal reset ends, so a transfer offered in that first cycle waits one
cycle and is then taken.

3 Transmit
==========

3.1 Ethernet frames
-------------------

A frame arrives on ``s_axis`` as consecutive beats, the first byte of the
frame in ``s_axis_tdata[7:0]`` of its first beat, then bits 15:8 and so on.
``s_axis_tkeep`` is 4'b1111 on every beat but the last, where it is 4'b0001,
4'b0011, 4'b0111 or 4'b1111. The frame includes its FCS. Its length is the
number of bytes marked by ``tkeep``.

The first six bytes are the destination address. A frame is tagged when bytes
12 and 13 are 0x81 and 0x00. Its class is high when it is tagged and the top
three bits of byte 14 (the 802.1Q priority) are 4 to 7, and low otherwise.

3.2 Acceptance
--------------

``s_axis_tready`` stays high outside reset, including through dropped
frames. A frame is dropped whole, and one counter is incremented, in the first
case of this list that applies:

1. The length is below 64, or above 1,518 for an untagged frame or 1,522 for
   a tagged one (``TX_BAD_LENGTH``).
2. The destination address matches no valid node table entry
   (``TX_NO_MATCH``). Where several valid entries match, the lowest index is
   used.
3. The matching entry has b0 + b1 = 0 (``TX_NO_LOADING``).
4. The frame buffer has no free page for it, or its queue has no room for
   it (``TX_NO_BUFFER``). A queue holds up to two aggregates that are not
   yet taken for sending (section 3.3), closed or being filled. A frame that
   needs a third is dropped.

Any other frame is accepted (``TX_FRAMES``) and queued for the destination
node (the index of the matching entry) and its class. The node table in force
is the one at the frame's last beat. Each frame's counter event comes 7 cycles
after its last beat, in frame order.

3.3 Aggregation
---------------

Each of the 2 x NODES queues has at most one open aggregate. An aggregate is
a sequence of frames, each placed behind a 4-byte sub-header and padded with
zero bytes to a multiple of 4. Its length A counts sub-headers, frames and
padding. An accepted frame of length F adds 4 + 4 * ceil(F / 4) bytes.

When a frame is accepted, its queue's open aggregate is first closed if the
frame would take it past the byte limit. The frame then joins the open
aggregate, or opens a new one. The aggregate is closed at once when it then
holds the frame limit, when it could not take even a 64-byte frame
(A + 68 above the byte limit), or when the hold time is 0. An open aggregate
is also closed when:

* it has been open for the hold time, which is read when the aggregate opens
  and counted in units of 16 cycles, or
* the free pages of the frame buffer fall below 24, in which case the
  aggregate that was opened first among the open ones is closed, one each
  cycle while the condition holds.

With ``HOLD_TIME`` = H, and cycles counted from the last beat of the frame
that opened the aggregate, the hold time closes it after every frame whose
last beat comes up to 16 H - 11 cycles later, and before every frame whose
last beat comes 16 H + 5 or more cycles later. Between the two, the phase of
the 16-cycle units decides. One divider counts them for all queues, so two
aggregates that open in the same unit with the same hold time close in the
same unit. The later figure holds while no other aggregate is due to close,
because closes are made one a cycle.

Closed aggregates are taken for sending one at a time, in the scheduler's
order. High-class aggregates are taken before any low-class one. Within a
class, nodes are served round robin, and each queue gives up its aggregates
in the order they closed. Besides the aggregate on the channels and one
started that waits for them (section 3.5), up to three taken aggregates wait
(in the scheduler's output register, the split and the page walk), and all
are sent in the order they were taken. These rules therefore decide only
which of the aggregates not yet taken is taken next. Frames keep their order
within a queue.

3.4 Aggregate and fragment format
---------------------------------

Aggregates and fragments are sequences of 32-bit words. Where bytes are packed
into a word, the first byte is in bits 7:0.

The sub-header word of a frame holds its length in bytes in bits 10:0. Its
other bits are 0. The frame's bytes follow, then padding to the word boundary.

Each fragment starts with two header words. The fields are given in the two
tables below.

Header word 0:

======= ========== ===================================================
Bits    Field      Meaning
======= ========== ===================================================
11:0    seq        sequence number of the aggregate
15:12   src        node ID of the sender (``NODE_ID``)
19:16   dst        destination node (node table index)
20      prio       class, 1 for high
21      restart    the sender's sequence restarted recently
22      single     the aggregate travels as this one fragment
31:23   agg_len    aggregate length A in words, minus 1
======= ========== ===================================================

Header word 1:

======= ========== ===================================================
Bits    Field      Meaning
======= ========== ===================================================
9:0     offset     position of the fragment's first payload word in
                   the aggregate, in words
19:10   length     payload words of the fragment (fill words excluded)
29:20   first      payload word index of the first sub-header in the
                   fragment, or ``length`` when none starts in it
31:30   pad        padding bytes of the frame cut by the split, 0 when
                   the split falls between frames
======= ========== ===================================================

A split between a sub-header and the first byte of its frame cuts that
frame, both for ``pad`` and for ``first`` of channel 1. Both fragments of a
pair carry the same ``pad``.

The header words are followed by ``length`` payload words, then by any fill
words (value 0). ``bbN_tx_last`` marks the last word of the fragment.

3.5 Split
---------

Let b0 and b1 be the destination's bytes per OFDM symbol on channels 0 and 1,
read from the node table when the aggregate enters the split (section 3.3).

* When b0 and b1 are both non-zero, the aggregate is sent as two fragments at
  once, channel 0 carrying words 0 to L0/4 - 1 (offset 0) and channel 1 the
  rest (offset L0/4).
* When one of them is 0, the aggregate goes whole, as one fragment with
  ``single`` set, on the other channel.
* When both are 0 (the table changed after the frames were queued), it goes
  whole on channel 0 with ``single`` set.

L0 is chosen as follows. S = ceil((A + 16) / (b0 + b1)) is the number of
symbols. The channel 0 share L0 is the multiple of 4 in the range
[A + 8 - S * b1, S * b0 - 8] that lies nearest to A * b0 / (b0 + b1) (the
lower one on a tie), clamped to [0, A]. When no multiple of 4 lies in the
range, L0 is the largest multiple of 4 below it.

A fragment of L payload bytes occupies W = 8 + L bytes of its channel, and
ends in symbol ceil(W / b). Let S' be the later of the two end symbols. The
fragment that ends earlier is followed by the fewest fill words that make it
end in symbol S' or later. Where its channel carries 4 bytes or more a
symbol, both fragments of the aggregate therefore end on the same symbol.

An aggregate is started, and counted in ``TX_AGGREGATES``, at least 2 cycles
before its header words are offered on ``bbN_tx``; that can be while the
previous aggregate's last words are still on a channel. Header word 0 is
offered once both channels have finished the previous aggregate, in the same
cycle on both channels for a pair.

3.6 Sequence numbers
--------------------

Each destination node has its own 12-bit sequence number, shared by its two
classes, which counts aggregates modulo 4,096. It starts at 0 after a core
reset and after any write to that node's table entry. The ``restart`` flag is
set on the aggregates with sequence numbers 0 to 7 after such a start, and
clear once the sequence has passed 7 (until the next start).

3.7 Latency and throughput
--------------------------

A payload word reaches its channel port at most 7 cycles after the frame
buffer read that fetched it. With ``bbN_tx_ready`` high and both loadings of
the destination equal, ``s_axis`` accepts one beat every cycle, indefinitely,
for frames of 64 to 1,518 bytes.

4 Receive
=========

4.1 Windows
-----------

For each source node the receiver keeps a window of 8 sequence numbers that
starts at its base. A window is unsynchronized after a core reset. Each
fragment is checked against the window of its ``src`` when its lane takes its
second header word. That is in the cycle after the word moves on ``bbN_rx``,
or later while the lane is still storing the previous fragment, because the
words then wait in the lane's two-word buffer (section 5). Checks of one
source are applied in the order they are made, channel 0 first within a
cycle, and each sees the result of those before it. With
ahead = (seq - base) modulo 4,096, the first rule of this list that applies
decides:

1. An unsynchronized window takes the fragment's sequence number as its base,
   and the fragment is accepted.
2. With ahead below 8, the fragment is accepted unless the same sequence
   number has already been accepted on the same channel, in which case it is
   rejected as a duplicate.
3. With ahead of 4,088 or more (the 8 numbers just below the base), the
   fragment is late and rejected, even with ``restart`` set.
4. A fragment with ``restart`` set, or any fragment while the window holds
   nothing, re-bases the window to its sequence number and is accepted.
   Every fragment held in the old window is discarded first, and the check
   waits (``bbN_rx_ready`` low) until they are. A fragment of the same
   source whose second header word reaches the other lane while the
   re-basing fragment waits is checked before or after it, and the order
   between them is free. One checked before it sees the old window, and if
   accepted there it is discarded with that window.
5. With ahead below 16 while the aggregate at the base is complete, the
   check waits (``bbN_rx_ready`` low) and is made again once the base has
   advanced.
6. Any other fragment is rejected as out of window.

Rule 3 keeps a second copy of a released restart fragment, or the late half of
a skipped aggregate, from re-basing the window backwards. The idle case of
rule 4 lets a window whose fragments were all skipped follow the sender again.
Rule 5 lets a window whose aggregates are complete but not yet released take
the sender's next fragments without loss. The wait ends because a complete
base aggregate is always released while ``m_axis_tready`` is high.

A rejected fragment is consumed without storing it and counted in
``RX_REJECTED``. Accepted fragments are counted in ``RX_FRAGMENTS``. A
fragment that ends with its first header word is discarded unchecked and is
not counted.

A fragment whose ``src`` is at or above NODES is rejected. The receiver does
not check ``dst`` or ``prio``.

The rules hold under these conditions on the link, which the bonded-link
ordering models of the design specification assume:

* Each channel delivers a source's fragments in the order they were sent.
* A fragment is delivered or lost before its sender has sent 8 more
  aggregates to the same node, and a sender runs fewer than 8 aggregates
  ahead of the oldest one that the receiver still waits for.
* A sender restarts its sequence only when nothing of the old sequence can
  still arrive. For this block as a sender, a node table entry is rewritten
  only after traffic to that node has stopped for the link delay plus eight
  reorder timeouts, because the fragment header carries no generation that
  could tell an old aggregate from a new one with the same number.

4.2 Release and timeout
-----------------------

The aggregate at the window's base is complete when both fragments are held,
or when one fragment with ``single`` set is held. A complete aggregate is
released, and the base advances by one. Aggregates are released in sequence
order for each source. Releases of different sources are picked round robin
among the sources whose base aggregate is complete or due to be skipped or
discarded, so a source waits for at most NODES releases of others. The order
of frames of different sources on ``m_axis`` is otherwise free.

When the base aggregate is incomplete while any fragment of that source is
held, a timer runs. After ``REORDER_TIME`` x 16 to (``REORDER_TIME`` + 1) x 16
cycles, the base aggregate is skipped: whatever part of it is held is discarded, the base advances by one
and ``RX_TIMEOUTS`` is incremented. The timer restarts whenever the base
advances. A value written to ``REORDER_TIME`` applies from the timer's next
start.

4.3 Frames out
--------------

A released aggregate is restored from its fragments in offset order. Its
frames leave on ``m_axis`` in aggregate order, with sub-headers and padding
removed, in the byte layout of section 3.1, FCS included.
``m_axis_tvalid`` stays high through a frame's beats while
``m_axis_tready`` is high.

Every frame's FCS (IEEE 802.3 CRC-32) is checked, including frames cut by the
split. A frame whose FCS fails is dropped without sending a beat of it and is
counted in ``RX_BAD_FCS``. Frames sent are counted in ``RX_FRAMES``, and
released aggregates in ``RX_AGGREGATES``. Bits 31:11 of a sub-header are
ignored. A sub-header whose length is below 64, above 1,522 or past the end
of the aggregate ends the aggregate: the rest is discarded and counted once
in ``RX_BAD_FCS``.

A fragment whose ``bbN_rx_last`` comes before the last payload word that its
header announces is cut. It is checked and stored like any other fragment,
so that it still completes its aggregate, but the aggregate is then
discarded whole when it is released. It counts in ``RX_AGGREGATES`` and once
in ``RX_BAD_FCS``, and none of its frames leaves on ``m_axis``. A header that
announces more than 512 payload words counts as announcing 512. Words after
the announced payload are fill and are discarded.

4.4 Flow control
----------------

Each channel lowers ``bbN_rx_ready`` when its write buffer is full or its part
of the reorder buffer (64 pages of 64 bytes) cannot take the fragment's next
page. A fragment of L payload words takes 1 + ceil((L - 12) / 16) pages, and
one page for L up to 12, because its 16-byte trailer is stored with it. A
fragment that would need more than the free pages is still accepted word by
word as pages free up, so the channel stalls rather than drops.

The last 33 free pages of a channel, one largest fragment, go only to a
fragment that is at its source's window base or belongs to a window being
flushed. A fragment above the base that needs a page then waits with
``bbN_rx_ready`` low until more pages are free or it becomes the base. Under
the link conditions of section 4.1 every such wait ends, at worst after
reorder timeouts. With
``m_axis_tready`` high and both channels sending at full rate, ``m_axis``
carries one beat every cycle in steady state, for frames of 64 to 1,518 bytes.

5 Ordering where requests meet
==============================

The cases below are those where two requests meet on one address or
resource. Each gives the outcome, or states that the order is free.

===================================== ======================================
Case                                  Outcome
===================================== ======================================
Frame buffer bank, a write and two    Internal arbitration. Not visible at
fragment reads in one cycle           the ports beyond the latency bound of
                                      section 3.7.
Transmit descriptors, ingress write   Internal. Not visible.
and distributor read of one page
Reorder buffer bank, a channel write  The deaggregator's read wins. The
and a deaggregator read               channel holds up to two words and then
                                      lowers ``bbN_rx_ready``.
Receive records, both channels and    Each channel writes on its own macro
the release path                      port. The release path reads on a port
                                      idle in that cycle.
Both channels check one source in     Channel 0 first, then channel 1
one cycle                             (section 4.1).
Reorder buffer pages, a fragment      The base fragment gets the last 33
above the base and a base fragment    pages (section 4.4).
A release and a check of one source   The release waits one cycle. The check
in one cycle                          sees the window before the release.
Register write and a frame that uses  The frame uses the table as it stands
the entry                             at its last beat.
Loading change and a queued aggregate The split uses the loadings at the
                                      time the aggregate enters it
                                      (section 3.5).
Counter read and an event in the      The read returns the value before the
same cycle                            event.
Counter clear and an event in the     The clear wins. The counter reads 0
same cycle                            and the event is not counted.
===================================== ======================================

6 Register ring
===============

Nodes on the ring pass bytes from ``ring_in`` to ``ring_out``. A byte that a
node samples on ``ring_in`` at a rising edge of ``ring_clk`` is sampled by the
next node 10 rising edges later. A ring frame is 9 bytes on consecutive
cycles with ``ring_in_valid`` high, and frames are separated by at least one
cycle with it low.

===== ============ ===================================================
Byte  Field        Meaning
===== ============ ===================================================
0     hop          0 selects this node. Every node passes hop - 1.
1     command      bit 0 is 1 for a write, 0 for a read. Passed as is.
2, 3  address      register word address, low byte first
4..7  data         write data, or read data on the way back, low
                   byte first
8     status       0x00 done, 0x01 error, 0x02 busy. Left as sent by
                   every node but the selected one.
===== ============ ===================================================

The selected node executes the access once. A read replaces the data bytes
with the register's value. A write takes the data bytes, which it passes on
unchanged. The status is:

* 0x01 (error) for an address that no register holds, or while the core is
  in reset. In revision B also for a write to ID or STATUS (section 7.1). A
  write then changes nothing.
* 0x02 (busy) when the previous access has not finished. This cannot happen
  with frames sent as above.
* 0x00 (done) otherwise.

A read is started once the address bytes have arrived. A write is started
only once the status byte has arrived, so a frame that ends early never
writes. A frame is the first 9 valid bytes after a cycle with
``ring_in_valid`` low, and the first valid byte after a ring reset starts a
frame. A frame that ends before its ninth byte is passed on unchanged, hop
included, and is not executed. Valid bytes beyond the ninth pass unchanged. On
an error or busy status the data bytes leave as they came. A late write still
completes, but cannot occur at the specified clock frequencies.
``ring_out_data`` is 0 while ``ring_out_valid`` is low. The master should send
0xFF as the status byte, so that it can see that no node answered.

7 Registers
===========

Registers are 32 bits wide at 16-bit word addresses. Unlisted bits read 0 and
ignore writes. The table below gives the map and the values after a core
reset.

=============== ============ ===== ============ =================================
Address         Name         Type  Reset        Fields
=============== ============ ===== ============ =================================
0x0000          ID           RO    0x4C4701RR   block identifier, [7:0] metal
                                                revision RR
0x0001          NODE_ID      RW    0x0          [3:0] this node's ID
0x0002          AGG_LIMITS   RW    0x001F0800   [11:0] byte limit, [20:16]
                                                frame limit
0x0003          HOLD_TIME    RW    0x0040       [15:0] hold time, 16 cycles a
                                                unit
0x0004          REORDER_TIME RW    0x0100       [15:0] reorder timeout, 16
                                                cycles a unit
0x0005          STATUS       RO                 [8:0] free transmit pages,
                                                [15:9] free pages of channel 0,
                                                [22:16] free pages of channel 1
0x0040 + 4i     NODE_MAC_LO  RW    0x0          address bytes 0 to 3 of entry i
                                                (byte 0 in [7:0])
0x0041 + 4i     NODE_MAC_HI  RW    0x0          [15:0] bytes 4 and 5, [31]
                                                valid
0x0042 + 4i     NODE_LOADING RW    0x0          [9:0] b0, [25:16] b1
0x0043 + 4i     reserved     RO    0x0
0x0100 + k      COUNT_k      WC    0x0          event counter k
=============== ============ ===== ============ =================================

Entries exist for i = 0 to NODES - 1. Writes to ID, STATUS and the reserved
words change nothing (a write to an entry's reserved word still restarts
that node's sequence). They complete with the done status, except writes to
ID and STATUS in revision B (section 7.1). AGG_LIMITS reads
back as written, and the clamping below applies to its use. A byte limit below
68 acts as 68 and
one above 2,048 as 2,048. A frame limit of 0 acts as 1, and one above 31 as
31. A write to any word of entry i restarts the sequence of node i
(section 3.6).

The free transmit page count in STATUS reads 256 when the transmit path is
idle, and the receive page counts read 64.

Counters (type WC) are 32 bits and wrap. A read leaves a counter unchanged,
and a write of any value clears it. The counters are listed in the table
below.

===== ================= ==============================================
k     Name              Counts
===== ================= ==============================================
0     TX_FRAMES         frames accepted on ``s_axis``
1     TX_NO_MATCH       frames dropped, no valid entry matched
2     TX_NO_LOADING     frames dropped, entry has b0 + b1 = 0
3     TX_NO_BUFFER      frames dropped, no page or no aggregate slot
4     TX_BAD_LENGTH     frames dropped for their length
5     TX_AGGREGATES     aggregates started (section 3.5)
6     RX_FRAGMENTS      fragments accepted
7     RX_REJECTED       fragments rejected (duplicate, late, out of
                        window)
8     RX_TIMEOUTS       aggregates skipped after the reorder timeout
9     RX_FRAMES         frames sent on ``m_axis``
10    RX_BAD_FCS        frames dropped for their FCS, and malformed
                        aggregate ends
11    RX_AGGREGATES     aggregates released
===== ================= ==============================================

7.1 Revisions
-------------

A metal revision changes only the wiring of spare cells, and bits [7:0] of
ID give it. Revision A is the base design and its kit-update ECO. Revision B
is a metal change of the kit-update ECO, and differs from revision A only as
the table below gives. Every other access, and every port, behaves as in
revision A.

========================= ==================== ====================
Access                    Revision A           Revision B
========================= ==================== ====================
Read of ID                0x4C470100, done     0x4C470101, done
Write to ID               done, no change      error, no change
Write to STATUS           done, no change      error, no change
Read of STATUS            as in section 7      as in section 7
========================= ==================== ====================

While the core is in reset every access, these included, ends with the error
status in both revisions. The first access after the core reset ends is
answered as in the table.
