Sennar-FHP interface specification
==================================

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio unit.
Four receive lanes bring frequency-domain IQ from the low-PHY chiplet. The uplink compresses it to
9-bit block floating point and sends it to the Ethernet MAC as eCPRI packets. The downlink takes
eCPRI packets from the MAC, checks and classifies them, stores their PRBs in a reorder buffer, and
plays each symbol out at its symbol time on four transmit lanes.

This document gives what is seen at the ports and registers, fully enough to verify the block from
it. The plan (the design specification) gives the units, pipelines, floorplan and clocking.

Ports
-----

All ports are on the top module ``sennar_fhp``. Parameters are ``EPC`` (elements per core cycle,
2, 3, 4 or 6) and ``SCAN_CHAINS`` (16).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, up to 1.25 GHz (1.0625 GHz with the reset values of the symbol registers)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit and symbol-time clock, 491.52 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - in
     - 1
     -
     - forwarded clock of receive lane i, 491.52 MHz
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - async
     - receive lane resets
   * - ``rx_d0`` .. ``rx_d3``
     - in
     - 4
     - rx_fclk<i>, DDR
     - receive nibbles
   * - ``rx_frm0`` .. ``rx_frm3``
     - in
     - 1
     - rx_fclk<i>, DDR
     - receive frame bit
   * - ``tx_fclk0`` .. ``tx_fclk3``
     - out
     - 1
     -
     - forwarded transmit clock
   * - ``tx_d0`` .. ``tx_d3``
     - out
     - 4
     - tx_fclk<i>, DDR
     - transmit nibbles
   * - ``tx_frm0`` .. ``tx_frm3``
     - out
     - 1
     - tx_fclk<i>, DDR
     - transmit frame bit
   * - ``ul_axis_tdata``, ``ul_axis_tkeep``, ``ul_axis_tlast``, ``ul_axis_tvalid``
     - out
     - 64, 8, 1, 1
     - core_clk
     - uplink stream to the MAC
   * - ``ul_axis_tready``
     - in
     - 1
     - core_clk
     -
   * - ``dl_axis_tdata``, ``dl_axis_tkeep``, ``dl_axis_tlast``, ``dl_axis_tvalid``
     - in
     - 64, 8, 1, 1
     - core_clk
     - downlink stream from the MAC
   * - ``dl_axis_tready``
     - out
     - 1
     - core_clk
     -
   * - ``sym_strobe``
     - in
     - 1
     - tx_clk
     - one-cycle pulse at the start of a symbol's playout
   * - ``sym_time``
     - in
     - 24
     - tx_clk
     - {frameId[7:0], subframeId[3:0], slotId[5:0], symbolId[5:0]}, valid with the strobe
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - async
     - register port request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - core_clk
     - register port acknowledge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - scan chains (``scan_out`` is tied low in RTL and driven after stitching)

Port timing is given in the plan, section Clocks and port budgets.

Consecutive strobes must be at least six core_clk cycles plus one tx_clk cycle apart, which is four
tx_clk cycles with core_clk at 800 or 941.2 ps. The strobe crossing reloads its held time at every
strobe, so closer strobes can mix two times or be lost. Latencies across a clock crossing are given
below for synchronisers that resolve at their first stage, and each one that resolves late adds up to
one cycle of its clock.

Receive and transmit lanes
--------------------------

A lane carries one 32-bit element slot every four clock cycles. A nibble is sent on every edge, so
eight nibbles form one slot: I[15:12], I[11:8], I[7:4], I[3:0], Q[15:12], Q[11:8], Q[7:4], Q[3:0].
The frame bit is 1 on all eight nibbles of the first element of a symbol and 0 elsewhere. A symbol
holds ``PRBS_PER_SYMBOL`` x 12 data elements, then idle slots (zeros, frame bit 0) up to the next
symbol.

Receive lane i aligns on the first nibble with frame bit 1 that follows a nibble with frame bit 0,
on either clock edge. That nibble is nibble 0 of element 0. The lane then takes exactly
``PRBS_PER_SYMBOL`` x 12 element slots as data, writes them to its receive FIFO, and drops every
slot after them until the next alignment. A frame bit that rises inside a symbol's data restarts
the symbol at that nibble. After reset the lane first needs one nibble with frame bit 0.

Transmit lane i sends the playout of the stream that ``LANE_MAP`` gives it, in the same format. It
sends idle between the last element of a symbol and the first element of the next, and while
``tx_rst_n`` is asserted. After ``core_rst_n`` falls a lane can still take one more element pair from
its FIFO, which may start a symbol, and then sends idle until the core is up and plays a symbol
(section Resets gives the time). If its FIFO runs empty inside a symbol, it sends a zero element pair
(eight clock cycles) and counts ``TX_UNDERFLOW[i]``. ``tx_fclk<i>`` is ``tx_clk`` forwarded, high in
the first half of each period, and every data and frame pin switches within 100 ps of its edges. From
the assertion of ``tx_rst_n`` until the transmit side is out of reset, ``tx_fclk<i>`` is held low and
the lane's data and frame pins are 0.

Block floating point
--------------------

A resource block (RB, or PRB) has 12 elements, so 24 values (I and Q), each 16-bit two's
complement. The compressor codes it as one 4-bit exponent and 24 mantissas of 9 bits.

#. For each value v, take m(v) = v for v >= 0 and m(v) = ~v (that is, -v-1) for v < 0.
#. Let b be the index of the highest set bit of the OR of all 24 m(v), and b = -1 when that OR is 0.
#. The exponent is e = max(0, b - 7), which lies in 0 to 7.
#. Each mantissa is (v + r) >>> e with r = 2^(e-1) for e > 0 and r = 0 for e = 0, computed in 17
   bits and saturated to the range -256 to 255.

Decompression gives v' = mantissa << e, sign-extended to 16 bits. A PRB whose exponent is above 7
decompresses to zeros.

Packet format
-------------

Both directions use the same layout, from the eCPRI common header on. The MAC adds and strips the
Ethernet header and FCS. Byte 0 of a packet is in ``tdata[7:0]`` of the first beat, and byte k of a
beat is in ``tdata[8k+7:8k]``. ``tkeep`` is all ones except on the last beat, where it is contiguous
from bit 0. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - eCPRI revision (7:4), reserved (3:1), C (0)
     - 0x10
   * - 1
     - eCPRI message type
     - 0x00, IQ data
   * - 2, 3
     - eCPRI payload size
     - 14 + 28 N, the bytes after byte 3
   * - 4, 5
     - PC_ID (eAxC ID)
     - ``EAXC_ID[s]``
   * - 6
     - SEQ_ID
     - per stream, +1 a packet
   * - 7
     - E (7), subsequence ID (6:0)
     - 0x80
   * - 8
     - dataDirection (7), payloadVersion (6:4), filterIndex (3:0)
     - uplink 0x10, downlink 0x90
   * - 9
     - frameId
     -
   * - 10
     - subframeId (7:4), slotId[5:2] (3:0)
     -
   * - 11
     - slotId[1:0] (7:6), symbolId (5:0)
     -
   * - 12, 13
     - sectionId (15:4), rb (3), symInc (2), startPrbu[9:8] (1:0)
     - sectionId 0, rb 0, symInc 0 on the uplink
   * - 14
     - startPrbu[7:0]
     - first PRB of the packet
   * - 15
     - numPrbu
     - N
   * - 16
     - udCompHdr: udIqWidth (7:4), udCompMeth (3:0)
     - 0x91
   * - 17
     - reserved
     - 0x00
   * - 18 + 28 k
     - udCompParam of PRB k: reserved (7:4), exponent (3:0)
     - reserved 0 on the uplink, not checked on the downlink
   * - 19 + 28 k to 45 + 28 k
     - 24 mantissas, I0 Q0 I1 Q1 .. I11 Q11, 9 bits each, most significant bit first
     -

A packet is 18 + 28 N bytes. At N = 17 it is 494 bytes, or 62 beats with ``tkeep`` = 0x3F on the
last.

Uplink
------

Stream s is receive lane s. The uplink runs while ``UL_ENABLE`` is set, and discards elements while
it is clear. If ``UL_ENABLE`` falls inside a symbol, the PRBs so far are sent as a shorter packet. If
it rises inside a symbol, the stream waits for the next first element.

The core keeps a time-valid flag. It is set by every symbol strobe that the core accepts and
cleared by core reset and while ``tx_rst_n`` holds the transmit side in reset. A stream takes
elements only from a first element that arrives while time is valid, and then takes that symbol
whole. Elements before it are discarded, so no packet is built from data whose time or position
is unknown.

At its first element a stream latches the symbol time of the last strobe that the core accepted,
also while that strobe's pass waits for the one before, less ``RX_LATENCY`` symbols. The subtraction
wraps through symbolId (0 to 13), slotId (0 to 1), subframeId (0 to 9) and frameId (0 to 255). Every
packet of that symbol carries this time.

The stream cuts its symbol into packets of ``PRBS_PER_PACKET`` PRBs, in PRB order from 0. The last
packet holds the rest (at 273 PRBs and 17 a packet, 16 packets of 17 and one of 1). A first element
inside a symbol closes the packet under assembly with the whole PRBs received so far and starts a
new symbol. A partial PRB is never sent, and a packet closed with no whole PRB is not sent, counts
nothing and uses no SEQ_ID.

A packet opens when its first PRB has been compressed. It then reads ``PRBS_PER_PACKET`` and
``EAXC_ID[s]`` and takes one of the stream's two 512-byte frame slots, or is dropped if both are busy.
A dropped packet is discarded whole and counted in ``UL_DROP[s]``, and its SEQ_ID is still used. This
is the only place where the uplink drops data, so back-pressure on ``ul_axis`` never reaches the
receive lanes. The first packet of each stream after core reset carries SEQ_ID 0, and ``UL_ENABLE``
does not restart the count.

A packet is assembled in its slot and sent whole on ``ul_axis`` once complete (store and forward), in
order of completion. ``ul_axis_tvalid`` holds its beat until ``ul_axis_tready`` takes it. A slot is
freed when the read of its last word is issued. ``UL_PACKETS[s]`` counts packets sent.

Downlink
--------

The downlink runs while ``DL_ENABLE`` is set. While it is clear, packets are discarded without being
counted, and ``dl_axis_tready`` is high once a packet that started before the clear has ended and its
PRBs are written. ``dl_axis_tready`` is low during core reset and the initialisation pass after it,
and otherwise low only when the reorder write queue has no room. The queue holds four entries, one
for each PRB of an on-time packet and one for the end of any packet whose last beat does not complete
such a PRB. ``dl_axis_tready`` is registered, so it is low in a cycle where the entries in use, and one
more if a beat was taken in the cycle before, leave none free.

Header checks
~~~~~~~~~~~~~

A packet is dropped as malformed, with nothing written and ``DL_MALFORMED`` counted, when its
header shows any of:

* eCPRI revision other than 1, or message type other than 0,
* dataDirection other than 1, or payloadVersion other than 1,
* udCompHdr other than 0x91,
* N = 0, where numPrbu = 0 means N = ``PRBS_PER_SYMBOL`` with startPrbu 0,
* startPrbu + N above ``PRBS_PER_SYMBOL``,
* payload size other than 14 + 28 N,
* tlast before byte 17.

Byte 7 is not checked, and ``tkeep`` is read only on the last beat. A PC_ID that matches no
``EAXC_ID`` register drops the packet and counts ``DL_UNKNOWN``. If two ``EAXC_ID`` registers hold the
same value, the lower stream takes the packet. A packet that fails these checks counts only
``DL_MALFORMED``, whatever else is wrong with it. Time fields out of range (subframeId above 9, for
example) do not make a packet malformed, but its PRBs are never admitted, and it counts early or
late, which of the two is free.

Sequence check
~~~~~~~~~~~~~~

Each stream expects a SEQ_ID. The first packet after reset sets the expectation. After that, a
packet whose SEQ_ID differs counts ``DL_SEQERR[s]``. Every packet of a known eAxC that passes the
header checks sets the expectation to its SEQ_ID + 1 (mod 256). A malformed packet neither counts a
sequence error nor moves the expectation.

Clearing ``DL_ENABLE`` forgets the expectation of every stream, whether or not beats arrive on
``dl_axis`` while it is clear. The first packet of a stream after ``DL_ENABLE`` is set again sets the
expectation as after reset, and counts no sequence error.

Classification
~~~~~~~~~~~~~~

The core keeps N, the symbol of the last accepted strobe (also while its pass waits for the one
before), and the core cycles elapsed since that strobe. A packet is for symbol P, given by its
frameId, subframeId, slotId and symbolId. Symbols are numbered
S = ((frameId x 10 + subframeId) x 2 + slotId) x 14 + symbolId, over a cycle of 71,680 symbols, and
d = (S(P) - S(N)) mod 71,680. The parity of a symbol is bit 0 of its symbolId. The length of symbol
x in core cycles, len(x), is ``SYMBOL_LEN0`` when its symbolId is 0 and ``SYMBOL_LEN`` otherwise.
The lock of a parity is set while a symbol of that parity plays (see Reorder buffer).

.. list-table::
   :header-rows: 1

   * - Case
     - Class
   * - time not valid
     - early
   * - d = 0, or d >= 35,840 (P is playing or past)
     - late
   * - d = 1 and len(N) - elapsed <= ``LEAD``
     - late
   * - d = 1, otherwise, with the lock of P's parity set
     - early
   * - d = 1, otherwise
     - on time
   * - d = 2 with the lock of P's parity set (N still playing)
     - early
   * - d = 2 and len(N) + len(N+1) - elapsed <= ``LEAD``
     - late
   * - d = 2, otherwise
     - on time
   * - 3 <= d < 35,840
     - early

Symbol N+1 has symbolId 0 when N has symbolId 13. A packet for symbol N+3 while N plays is
therefore early and never overwrites the data of N+1, which shares its parity.

A packet is classified once, from the symbol time, elapsed count and locks of its header check, the core
cycle after the one in which its third beat is taken, and keeps its class. The PRBs of an on-time packet
are written to the reorder buffer with the tag of P. Early and late packets are read and discarded. A
packet counts once, at its end, in exactly one of ``DL_EARLY[s]``, ``DL_ONTIME[s]`` and ``DL_LATE[s]``.
If a PRB of an on-time packet finds its parity locked, or finds that its symbol is no longer one or two
symbols ahead of the playing one, that PRB and the rest of the packet are discarded without stalling
``dl_axis``, and the packet counts late. The second rule matters when ``dl_axis`` pauses inside a packet
for longer than a whole playout pass, which the protocol model showed (see the plan, section Reorder
protocol models).

Short and long packets
~~~~~~~~~~~~~~~~~~~~~~

A packet whose tlast comes before its N PRBs are complete keeps the PRBs that arrived whole. They
stay written and play. The partial PRB is discarded, and the packet counts ``DL_MALFORMED`` and no
class. A packet with bytes after its N PRBs keeps its PRBs, the extra bytes are discarded up to
tlast, and it counts ``DL_MALFORMED`` and no class. A packet of exactly 18 bytes is a short packet. A
short or long packet of a known eAxC is checked for its SEQ_ID and sets the expectation like any
packet that passes the header checks. With an unknown PC_ID it counts only ``DL_MALFORMED``. A
downlink without a packet store cannot undo PRBs that it has already written, which is why these
rules keep them.

Reorder buffer and playout
--------------------------

The reorder buffer holds, for each stream and symbol parity, one macro of 2,048 words of 39 bits.
Word 6 prb + k (k = 0 to 5) holds the element pair {I[2k], Q[2k], I[2k+1], Q[2k+1]} of PRB prb as four
9-bit mantissas in bits 35:0, I[2k] highest. Word 1638 + prb holds the PRB's tag word: exponent in
bits 27:24 and the 24-bit symbol time in bits 23:0. The tag is written after the six pairs. The tag
0xFFFFFF is invalid, because subframeId 15 never occurs.

The lock of parity p is set at the strobe of a symbol of parity p, and cleared after playout has
written back the last invalid tag of that symbol. Before it writes the first word of a PRB, the
downlink checks the lock of the PRB's parity. A PRB admitted before the lock was set finishes its
seven writes, and playout of that parity waits for it (at most seven cycles). The downlink and the
playout therefore never use one macro in the same cycle.

At each accepted strobe, playout of symbol N reads, for every PRB from 0 to ``PRBS_PER_SYMBOL`` - 1
and all four streams together, the tag word, then the six pair words, and then writes the invalid
tag back. A PRB whose tag is not N, or whose exponent is above 7, plays as zeros. Writing the tag
back means that a PRB not sent again for a later symbol of the same parity plays as zeros, however
many symbols pass.

After core reset an initialisation pass writes the invalid tag into all 8 x 273 tag words, and
``dl_axis_tready`` stays low until it ends (``INIT_DONE``). A strobe that the core accepts during the
initialisation pass is served when that pass ends.

The playout latency, from the cycle a pair read is requested to the cycle its elements are
written into the lane FIFO, counting both, is 6 core cycles. ``PLAYOUT_LAT_LAST`` and
``PLAYOUT_LAT_MAX`` report it, and it must never exceed 7.

A pass ends, and releases its lock, when playout writes back the last invalid tag. Playout runs ahead of
the lanes by the transmit FIFO depth D, 16 pairs, and holds a PRB until every linked lane has room
for its six pairs. A pass of more than D pairs a lane therefore ends 8 D + 2 tx_clk cycles less 11 to
12 core cycles before the tx_clk edge that launches the first nibble of the symbol's last pair. At
D = 16 that is 253.2 to 254.1 ns with core_clk at 941.2 ps, and 254.9 to 255.7 ns at 800 ps.
Underflow slots or a slow core_clk move the end later by the slots lost. A packet for N+2 that is
classified before the end of N's pass counts early, and one classified after it counts on time.

A shorter pass that starts with room for its pairs in the lanes' FIFOs is not held by credit and ends
once its PRBs are read. When no other pass or PRB write holds it back, a pass of two PRBs ends one
tx_clk cycle plus 22 to 23 core cycles after the tx_clk edge that samples its strobe. If the lanes are
idle as well, the first nibble of a symbol leaves them 12 to 19 tx_clk cycles (24.4 to 38.7 ns) after
that edge with core_clk at 941.2 ps, and 11 to 18 tx_clk cycles (22.4 to 36.6 ns) at 800 ps. The
spread is the lanes' slot phase, because a lane starts a symbol only at a slot boundary.

A parity is locked while its pass runs and while a strobe for it waits. A strobe that arrives
while a playout pass still runs is served after that pass ends. A second waiting strobe replaces the
first, whose lock is then released. While the transmit side is in reset, playout still reads and
invalidates every PRB but writes no lane FIFO and waits for no credit, so every lock is released. A
pass cut by a transmit reset ends no later than it would have without the reset.

Register port
-------------

The register port is an asynchronous four-phase handshake. The requester sets ``reg_addr``,
``reg_wr`` and ``reg_wdata``, then raises ``reg_req`` and holds them. The block raises ``reg_ack``
when the access is done, with ``reg_rdata`` valid and held while ``reg_ack`` is high. The requester
then lowers ``reg_req``, and the block lowers ``reg_ack``. ``reg_ack`` stays low while the core is in
reset. Addresses are byte addresses of 32-bit registers (bits 1:0 are ignored). Writes to read-only
or unknown addresses are ignored, and reads of unknown addresses return 0. Bits outside the listed
fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46485001
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``UL_ENABLE``, bit 1 ``DL_ENABLE``
   * - 0x008
     - ``PRBS_PER_SYMBOL``
     - RW
     - 273
     - 8:0, a write of 0 or above 273 is ignored
   * - 0x00C
     - ``PRBS_PER_PACKET``
     - RW
     - 17
     - 4:0, a write of 0 or above 17 is ignored
   * - 0x010
     - ``RX_LATENCY``
     - RW
     - 0
     - 3:0, symbols
   * - 0x014
     - ``LEAD``
     - RW
     - 1911
     - 15:0, core cycles
   * - 0x018
     - ``SYMBOL_LEN0``
     - RW
     - 38460
     - 15:0, core cycles of a symbol with symbolId 0
   * - 0x01C
     - ``SYMBOL_LEN``
     - RW
     - 37907
     - 15:0, core cycles of the other symbols
   * - 0x020
     - ``LANE_MAP``
     - RW
     - 0xE4
     - bits 2l+1:2l, the stream played on transmit lane l
   * - 0x030 + 4s
     - ``EAXC_ID[s]``
     - RW
     - s
     - 15:0
   * - 0x040
     - ``STATUS``
     - RO
     -
     - bit 0 ``INIT_DONE``, bit 1 ``TIME_VALID``
   * - 0x044
     - ``PLAYOUT_LAT_LAST``
     - RO
     - 0
     - 7:0, core cycles
   * - 0x048
     - ``PLAYOUT_LAT_MAX``
     - RO
     - 0
     - 7:0, core cycles
   * - 0x100 + 16s
     - ``DL_EARLY[s]``
     - RO
     - 0
     - counter
   * - 0x104 + 16s
     - ``DL_ONTIME[s]``
     - RO
     - 0
     - counter
   * - 0x108 + 16s
     - ``DL_LATE[s]``
     - RO
     - 0
     - counter
   * - 0x10C + 16s
     - ``DL_SEQERR[s]``
     - RO
     - 0
     - counter
   * - 0x140
     - ``DL_MALFORMED``
     - RO
     - 0
     - counter
   * - 0x144
     - ``DL_UNKNOWN``
     - RO
     - 0
     - counter
   * - 0x180 + 4s
     - ``UL_DROP[s]``
     - RO
     - 0
     - counter
   * - 0x190 + 4s
     - ``UL_PACKETS[s]``
     - RO
     - 0
     - counter
   * - 0x1A0 + 4l
     - ``TX_UNDERFLOW[l]``
     - RO
     - 0
     - counter

The range rules of ``PRBS_PER_SYMBOL`` and ``PRBS_PER_PACKET`` apply to the whole 32-bit word, so a
write of 0x10001 is ignored rather than cut to 1. A request that is still up when a core reset ends
is served after it, again if the reset dropped its acknowledge, so a write held across a reset takes
effect.

The reset values of ``LEAD``, ``SYMBOL_LEN0`` and ``SYMBOL_LEN`` count core cycles at 1.0625 GHz. With
core_clk at 1.25 GHz, software writes the same times in cycles of that clock: 2248, 45247 and 44596.

Counters are 32 bits, wrap, and are cleared only by core reset. A read returns a value sampled in
one cycle. ``PRBS_PER_SYMBOL`` reaches the receive lanes as a static value, so it may be changed
only while ``UL_ENABLE`` is clear and the lanes are idle. Other configuration takes effect from the
next packet or symbol that reads it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A counter read in the cycle that the counter counts
     - The read returns the value before or after the count. Either is correct, and the next read shows the count.
   * - A configuration write while a packet uses the register
     - The packet keeps the value that it read at its header (downlink) or when it opened (uplink).
   * - ``DL_ENABLE`` cleared between the first beat of a packet and its header check, one cycle after the third beat
     - The packet keeps the ``DL_ENABLE`` of its first beat and is handled as usual. It counts ``DL_SEQERR[s]`` only against an expectation still held at its header check, so only if ``DL_ENABLE`` was still set at the core_clk edge that took its third beat. It sets no expectation if ``DL_ENABLE`` is still clear at its header check. If ``DL_ENABLE`` is set again before the header check, which takes two register writes within the packet's first three beats, the packet sets the expectation.
   * - ``DL_ENABLE`` cleared and set again with no beat on ``dl_axis`` in between
     - Every expectation is forgotten all the same, so the next packet of each stream counts no sequence error.
   * - A symbol strobe while an admitted PRB is being written to the parity that the strobe locks
     - The PRB finishes its seven writes, then playout starts. Later PRBs of that packet are refused and the packet counts late.
   * - A symbol strobe while a playout pass runs
     - The running pass ends and releases its lock, then the new pass starts.
   * - A downlink write and a playout access to one reorder macro
     - Cannot happen. The lock keeps them apart.
   * - ``ul_axis`` reads and packet writes to one frame-buffer macro
     - The read goes first. The write waits in its stream's write FIFO.
   * - Two streams that finish a packet in one cycle
     - Both are queued for ``ul_axis``. The order between them is free.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released in step with its clock.
A domain can be reset alone while the others run. No port accepts a transfer while the logic
behind it is in reset: ``dl_axis_tready``, ``ul_axis_tvalid`` and ``reg_ack`` stay low, receive lanes
ignore their pins, and transmit lanes send idle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - All core state is cleared: registers to their reset values, counters to 0, frame slots empty, locks clear, time not valid. Every crossing FIFO is emptied on both sides. Transmit lanes go idle within 12 tx_clk cycles after ``core_rst_n`` falls. The initialisation pass runs after release, and a strobe is ignored until the strobe crossing is up again, at most 7 tx_clk plus 10 core_clk cycles after ``core_rst_n`` rises. Receive lanes keep running, but their elements are dropped until the core side is up, and each stream then waits for a first element with valid time.
   * - ``tx_rst_n``
     - Transmit lanes send idle and their FIFOs are emptied on both sides. Time becomes not valid, and strobes are ignored until the strobe crossing is up again, at most 11 tx_clk plus 4 core_clk cycles after ``tx_rst_n`` rises. The uplink discards data until a first element with valid time, and downlink packets classify early. A playout pass in progress finishes without writing the lane FIFOs.
   * - ``rx_rst_n<i>``
     - Lane i loses alignment and its FIFO is emptied on both sides. The stream's partial RB is discarded and the packet under assembly is closed with its whole PRBs. The stream waits for a first element with valid time.

A crossing FIFO passes no data after a reset of either side until both sides have been cleared and
each has seen the other out of reset. This also holds when one side's clock is stopped during the
other side's reset, and when a clock starts after its reset has been released.
