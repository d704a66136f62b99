=====================
Cheddar-MAC interface
=====================

This is what the block ``cheddar_mac`` shows at its ports and registers. The
PHY and host streams run on ``core_clk``, the AXI4-Lite slave on ``reg_clk``,
which is ``core_clk`` divided by two and rises with every other rising edge of
it. Every output is driven straight from a flip-flop, every data and handshake
input goes into a flip-flop first, and no combinational path runs from an
input to an output.

A transfer on a valid/ready interface happens at a rising edge of its clock
where valid and ready are both 1. "Edge t" below means a rising edge of
the interface's own clock.

Ports
=====

The ports are listed in the order of the module header. The parameter
``WINDOW`` (32 or 64) does not change any port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 8.70 ns (8.00 ns in release 2.0)
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 17.40 ns (16.00 ns in release 2.0), ``core_clk``
       divided by two
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core reset, active low, synchronous
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - Register reset, active low, synchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 40 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at both clock roots
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan_clk
     - Scan chain inputs, one per chain
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan_clk
     - Scan chain outputs, one per chain
   * - ``phy_tx_valid``
     - out
     - 1
     - core_clk
     - Transmit beat valid
   * - ``phy_tx_ready``
     - in
     - 1
     - core_clk
     - PHY takes the beat
   * - ``phy_tx_data[63:0]``
     - out
     - 64
     - core_clk
     - Transmit beat
   * - ``phy_tx_start``
     - out
     - 1
     - core_clk
     - First beat of a frame
   * - ``phy_tx_end``
     - out
     - 1
     - core_clk
     - Last beat of a frame
   * - ``phy_rx_valid``
     - in
     - 1
     - core_clk
     - Received beat valid
   * - ``phy_rx_data[63:0]``
     - in
     - 64
     - core_clk
     - Received beat
   * - ``phy_rx_start``
     - in
     - 1
     - core_clk
     - First beat of a received frame
   * - ``phy_rx_end``
     - in
     - 1
     - core_clk
     - Last beat of a received frame
   * - ``phy_rx_error``
     - in
     - 1
     - core_clk
     - This beat is corrupted
   * - ``host_tx_valid``
     - in
     - 1
     - core_clk
     - Host transmit beat valid
   * - ``host_tx_ready``
     - out
     - 1
     - core_clk
     - MAC takes the beat
   * - ``host_tx_data[63:0]``
     - in
     - 64
     - core_clk
     - Host transmit beat
   * - ``host_tx_last``
     - in
     - 1
     - core_clk
     - 32nd beat of a subframe
   * - ``host_rx_valid``
     - out
     - 1
     - core_clk
     - Host receive beat valid
   * - ``host_rx_ready``
     - in
     - 1
     - core_clk
     - Host takes the beat
   * - ``host_rx_data[63:0]``
     - out
     - 64
     - core_clk
     - Host receive beat
   * - ``host_rx_last``
     - out
     - 1
     - core_clk
     - 32nd beat of a subframe
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - reg_clk
     - Write address handshake
   * - ``axi_awaddr[11:0]``
     - in
     - 12
     - reg_clk
     - Write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - reg_clk
     - Write data handshake
   * - ``axi_wdata[31:0]``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``axi_wstrb[3:0]``
     - in
     - 4
     - reg_clk
     - Write byte enables
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - reg_clk
     - Write response handshake
   * - ``axi_bresp[1:0]``
     - out
     - 2
     - reg_clk
     - Write response
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - reg_clk
     - Read address handshake
   * - ``axi_araddr[11:0]``
     - in
     - 12
     - reg_clk
     - Read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - reg_clk
     - Read data handshake
   * - ``axi_rdata[31:0]``
     - out
     - 32
     - reg_clk
     - Read data
   * - ``axi_rresp[1:0]``
     - out
     - 2
     - reg_clk
     - Read response

In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0. The chains are
stitched after placement, and ``scan_out[i]`` is then driven by the last flop
of chain i. Its value is defined in ``shift`` only. In ``func`` it shows that
flop, which may be one without reset, so a check of the outputs after reset
leaves ``scan_out`` out.

PHY transmit
============

``phy_tx_start`` and ``phy_tx_end`` are qualified by ``phy_tx_valid``. A frame
is open from the acceptance of its start beat to the acceptance of its end
beat. The MAC never sends a one-beat frame, so start and end never come on the
same beat, except that the close beat below carries end alone.

The MAC obeys these rules:

* Until the first beat of a frame is accepted, the MAC may withdraw it (drop
  ``phy_tx_valid``) or replace it with the first beat of another frame.
* Once the first beat is accepted, the frame runs to its end. Idle cycles
  (``phy_tx_valid`` low) may occur inside it, and a presented beat other than
  the first stays unchanged until it is accepted.

The PHY holds ``phy_tx_ready`` low while it receives (the link is half
duplex), and it never delivers a received frame while a transmitted frame is
open.

The PHY decides which end sends next. The MAC offers a frame that it owes
(its first beat presented) at most 9 cycles after the PHY accepts the last
beat of our ACK, SYNC or close beat, and at most 13 cycles after the edge
that samples the ``phy_rx_end`` beat of a received frame that needs no
answer. Where both apply, the later bound holds. The slowest owed frame is
a retransmission, whose first beat is read from the retry buffer's SRAM.
After our data frame the MAC owes nothing until an ACK is accepted or the
ack timer expires, and a frame that the timer makes can come whenever the
link is idle. A PHY that starts delivering sooner can hold our frames back
without end, so it must leave the MAC that turn.

After each core reset ends, the first beat the MAC offers is the close beat:
``phy_tx_end`` = 1, ``phy_tx_start`` = 0, data 0. It stays presented until it
is accepted. A PHY that still has a frame open from before the reset closes
that frame with it, and any other PHY discards it.

From release 1.4 the close beat can also end one of our data frames, right
after the CRC beat of a complete subframe, when the PHY has delivered an ACK
inside our open frame and a drop leaves nothing to follow (row "Block ack
inside our open frame (a PHY fault)"). Its acceptance is then the end of our data
frame, and a receiver takes the frame as one that ends after its last
complete subframe.

PHY receive
===========

A beat arrives at every edge where ``phy_rx_valid`` is 1. There is no
back-pressure. ``phy_rx_start`` comes with the first beat of a frame and
``phy_rx_end`` with its last one, and a one-beat frame carries both. Idle
cycles may occur inside a frame. ``phy_rx_error`` marks its own beat as
corrupted. The MAC ignores beats that arrive outside a frame, so after a core
reset it waits for the next ``phy_rx_start``.

Host streams
============

Both host streams carry 64-bit beats and subframes of exactly 32 beats
(256 bytes). Byte k of a subframe is beat k/8, bits
[8*(k%8)+7 : 8*(k%8)]. On each stream the source keeps valid high and its data
and last flag unchanged from the cycle it raises valid until the beat is
accepted.

Host transmit (``host_tx_*``). ``host_tx_last`` must be 1 on the 32nd beat of
each subframe and 0 on the others. The MAC counts beats itself, so a subframe
is always 32 beats. A wrong ``host_tx_last`` increments HOST_FRAMING and
changes nothing else. ``host_tx_ready`` is low between subframes whenever the
specification's transmit rules hold new data back, and at full rate the MAC
takes 32 beats in every 34 cycles. A condition that starts with an input takes
effect late: a first host beat can still be accepted at the edge after the one
that samples the ``phy_rx_start`` beat, and up to the third ``core_clk`` edge
after the one that completes a CONTROL write that clears tx_enable. The hold
after our own frame's last beat has no such lag.

Host receive (``host_rx_*``). Subframes are delivered exactly in sequence
order, whole, with ``host_rx_last`` on the 32nd beat. ``host_rx_valid`` may be
low for a cycle or two inside a subframe.

Frames
======

Byte k of a beat is bits [8k+7:8k]. On the wire and for every CRC, byte 0 of
beat 0 comes first.

Header
------

The first beat of every subframe and control frame is a header.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:48]
     - Signature, 16'h5A3C
   * - [47:44]
     - Type: 4'h1 DATA, 4'h2 ACK, 4'h3 SYNC
   * - [43:32]
     - DATA: sequence number. ACK: SSN (starting sequence number). SYNC: 0
   * - [31:20]
     - DATA: the sender's window base. Otherwise 0
   * - [19]
     - DATA: retry flag, 1 on a retransmission or probe. ACK: sync-answer
       flag, 1 on the ACK that answers a SYNC and 0 on every other ACK.
       SYNC: 0
   * - [18:8]
     - 0
   * - [7:0]
     - Header check

The header check is a CRC-8 with polynomial 0x07 (x^8 + x^2 + x + 1), initial
value 0, no reflection and no final XOR, taken over bits [63:8] from bit 63
down to bit 8. This is the common SMBus CRC-8, whose check value for the ASCII
string "123456789" is 0xF4.

A header is valid when the signature, type, zero fields and header check are
right, bits [31:20] are 0 for ACK, bits [43:19] are 0 for SYNC, and
``phy_rx_error`` was 0 on the header beat. Bit 19 of an ACK may take either
value.

Examples:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Header
     - Beat
   * - SYNC
     - 64'h5A3C_3000_0000_00DD
   * - ACK, SSN 0x123
     - 64'h5A3C_2123_0000_0079
   * - ACK answering a SYNC, SSN 0x123
     - 64'h5A3C_2123_0008_00D1
   * - DATA, sequence number 5, base 2, retry
     - 64'h5A3C_1005_0028_00F1

CRC-32
------

Every subframe and control frame ends with a CRC beat {32'h0, crc}. The CRC is
the usual Ethernet CRC-32 (reflected polynomial 0xEDB88320, initial value and
final XOR 0xFFFFFFFF), the same as zlib's ``crc32``, over the bytes of the
preceding beats of the unit in wire order, header included. A CRC beat passes
when bits [31:0] equal that CRC, bits [63:32] are 0, and no beat of the unit
came with ``phy_rx_error``.

For example, the complete SYNC frame is the header above, a payload beat of 0
and the CRC beat 64'h0000_0000_CC8C_CEDE.

Subframes and frames
--------------------

A DATA subframe is 34 beats: header, 32 data beats and the CRC beat. Data beat
i of the subframe is host beat i, unchanged.

An aggregate (data frame) is one PHY frame of 1 to WINDOW subframes back to
back, so subframe k starts at beat 34k. It starts on the first header and ends
on the last CRC beat. No flag marks the last subframe.

The base in a DATA header is the window's base as it stood after the edge
before the MAC takes the header into its transmit path, and it does not
change while the header waits. For the first subframe of a data frame that
edge is the one that accepts the subframe's first host beat, so the header
includes an ACK whose ``phy_rx_end`` beat was sampled four or more edges
before it, and keeps that base when the frame's start is withdrawn and
offered again after a later ACK. For a later subframe of the same frame it
is the later of that edge and the edge before the one at which the
previous subframe's last data beat leaves the data path for the PHY output
register (or its skid register, while ``phy_tx_ready`` is low). A retransmission's header
is built when its first beat is read from the retry buffer and carries the
base of that moment. Releases 1.0 and 1.1 behave the same way.

A control frame is its own PHY frame of exactly 3 beats: header, payload beat
and CRC beat. An ACK carries a 64-bit bitmap as payload, bit i standing for
sequence number SSN + i (mod 4096). A SYNC carries a payload of 0.

The receiver classes every frame by its length:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Received frame
     - Outcome
   * - 3 beats, valid ACK or SYNC header, CRC passes
     - Control frame
   * - 3 beats, header not a valid ACK, SYNC or DATA header, or CRC fails
     - Dropped, counted in RX_CRC_ERRORS and in RX_DROPPED
   * - 34 beats or more
     - Data frame, answered by an ACK
   * - 34 beats or more, receiver still fresh at the end of the frame
     - Data frame left unanswered, counted in RX_DROPPED
   * - Cut short by a new ``phy_rx_start``
     - Neither answered nor counted. The new start begins a frame of its own
   * - Any other frame
     - Dropped unanswered, counted in RX_DROPPED

Inside a data frame every complete subframe counts once, in one of three
counters, whatever becomes of the frame:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Complete subframe
     - Counted in
   * - Header not a valid DATA header, or CRC beat fails
     - RX_CRC_ERRORS
   * - Header valid and CRC passes, but not written (receive rule 4c)
     - RX_DROPPED
   * - Written and marked
     - RX_SUBFRAMES

A subframe refused under receive rule 4c whose CRC also fails is therefore
counted in RX_CRC_ERRORS only. A subframe without a valid DATA header is
skipped whole. A partial subframe at the end of a frame, or one cut short by a new
``phy_rx_start``, is never marked and is not counted.

After a core reset the receiver is fresh (RX_STATUS[12]) until a subframe
with a valid DATA header passes its CRC beat, or a valid SYNC arrives. A
data frame that ends while the receiver is still fresh had no such subframe
in it, and it is left unanswered because the receiver's head still holds its
reset value. Releases 1.0 to 2.0 answer it with SSN 0 when a subframe with a
valid DATA header failed its CRC beat (release notes, release 2.1). A SYNC
is always answered.

Registers
=========

The registers sit in the ``reg_clk`` domain at word-aligned byte addresses and
are 32 bits wide. Reset values apply after ``reg_rst_n`` for the RW registers
and after ``core_rst_n`` for the status registers and counters, which live in
the core domain and are read across directly.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4348_4D41
     - Constant
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] tx_enable. Other bits read 0
   * - 0x008
     - ACK_TIMEOUT
     - RW
     - 0x0000_0200
     - [15:0] ack timeout in ``core_clk`` cycles. A value below 64 acts as
       64 and reads back as written. Other bits read 0. At 8.70 ns the reset
       value is 4.45 us and the floor 557 ns, at 8.00 ns (release 2.0)
       4.10 us and 512 ns
   * - 0x00C
     - COMMAND
     - WO
     - 0
     - [0] write 1 to clear every counter. Reads 0
   * - 0x010
     - WINDOW
     - RO
     - WINDOW
     - [6:0] the value of the parameter ``WINDOW``
   * - 0x014
     - TX_STATUS
     - RO
     - 0x0000_0000
     - [11:0] base, [23:12] next, [24] synced, [25] waiting for ack
   * - 0x018
     - RX_STATUS
     - RO
     - 0x0000_1000
     - [11:0] head, [12] fresh
   * - 0x020
     - TX_SUBFRAMES
     - RO
     - 0
     - New subframes whose CRC beat was accepted by the PHY
   * - 0x024
     - TX_RETRANSMITS
     - RO
     - 0
     - Retransmissions and probes whose CRC beat was accepted
   * - 0x028
     - TX_TIMEOUTS
     - RO
     - 0
     - Ack timer expiries
   * - 0x02C
     - ACKS_SENT
     - RO
     - 0
     - ACK frames whose last beat was accepted
   * - 0x030
     - ACKS_RECEIVED
     - RO
     - 0
     - Valid ACKs accepted by the transmit side (ignored ACKs are not counted)
   * - 0x034
     - RX_SUBFRAMES
     - RO
     - 0
     - Subframes marked
   * - 0x038
     - RX_CRC_ERRORS
     - RO
     - 0
     - Subframes and 3-beat frames with an invalid header or a failing CRC
   * - 0x03C
     - RX_DROPPED
     - RO
     - 0
     - Subframes with a valid header and a passing CRC that were not written
       to the reorder buffer, and dropped frames, including data frames left
       unanswered by a fresh receiver
   * - 0x040
     - RX_RESYNCS
     - RO
     - 0
     - Resyncs on a far base, and SYNC frames received
   * - 0x044
     - HOST_FRAMING
     - RO
     - 0
     - Beats with a wrong ``host_tx_last``
   * - 0x048
     - ACKS_IGNORED
     - RO
     - 0
     - Valid ACKs ignored by the transmit side. Release 1.1 on, see below

The ID reads "CHMA" in ASCII. TX_STATUS and RX_STATUS show the window state of
the specification's window rules. RX_STATUS reads 0x0000_1000 after a core
reset because a restarted receiver is fresh. The counters are 32 bits wide and
wrap. They are cleared by a core reset and by a write of 1 to COMMAND[0]. At
one subframe every 34 cycles a subframe counter wraps after 21.2 minutes at
8.70 ns and 19.5 minutes at 8.00 ns (release 2.0), so software that keeps
totals must read them more often than that.

Every counter but TX_TIMEOUTS, ACKS_RECEIVED and ACKS_IGNORED changes at
most four ``core_clk`` edges after the edge of its event at the ports: the
PHY's acceptance of the CRC or last beat, the edge that samples the received
CRC or end beat, or the acceptance of the host beat.

ACKS_IGNORED was added in release 1.1. It counts the valid ACKs that the
transmit side ignores under the specification's transmit rules 1 and 4, so
that ACKS_RECEIVED plus ACKS_IGNORED is every valid ACK that reached the
window:

* while unsynced, a valid ACK without the sync-answer flag,
* while synced, a valid ACK with SSN − base > next − base, whatever its
  sync-answer flag.

The window judges an ACK against its synced state, base and next as they
stand two ``core_clk`` edges after the edge that samples the ACK's
``phy_rx_end`` beat. By then every earlier ACK has been applied, because
control frames are at least three beats long, and next includes every new
subframe whose first host beat was accepted up to the edge after the one
that samples ``phy_rx_end``. The same judgement decides whether ACKS_RECEIVED
counts the ACK, so every valid ACK counts in exactly one of the two, unless
a core reset or a clear meets it. Either count changes at the fifth
``core_clk`` edge after the edge that samples the ACK's ``phy_rx_end`` beat,
and a clear at that edge wins. Since the last clear or core reset,
ACKS_RECEIVED plus ACKS_IGNORED is therefore the number of valid ACKs whose
``phy_rx_end`` beat was sampled at least five edges before the read samples
the counters. In release 1.0 the address 0x048 is not in the map and reads 0.

AXI4-Lite
=========

Addresses are 12-bit byte addresses, and the responses are OKAY (2'b00) and
SLVERR (2'b10).

* AW and W may arrive in either order or together. A write is in progress from
  its first handshake until its B handshake, and meanwhile no other AW or W is
  accepted. Likewise a read is in progress from its AR handshake until its R
  handshake, and no other AR is accepted. A read and a write can be in
  progress together.
* ``axi_bvalid`` and ``axi_rvalid`` stay 1, with their response and data
  unchanged, until taken.
* An address with [1:0] not 0 gets SLVERR. Such a write changes nothing, and
  such a read returns data that carries no meaning.
* Word addresses that are not in the map read 0 with OKAY. Writes to them, and
  to RO registers, are ignored with OKAY.
* WSTRB is honoured on RW registers, and a byte whose strobe is 0 keeps its
  value.
  Software writes COMMAND with WSTRB[0] set, and a COMMAND write with
  WSTRB[0] clear may or may not clear the counters.

A write completes at the edge that accepts the later of its AW and W. The
clear command reaches the counters within two ``reg_clk`` cycles after the
edge that completes the COMMAND write.

Resets at the ports
===================

Both resets are synchronous to their own clock. A reset is in force at every
edge of its clock where it is sampled low, and it ends at the first edge where
it is sampled high. A reset aborts every transfer in flight in its domain,
including one that completes at the edge where the reset is first sampled.
From the next edge on, no port of that domain completes a transfer until the
reset ends, because every valid and ready output of the domain is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - Ports
     - Transfer at the first edge of a reset
     - During the reset
     - After the reset ends
   * - ``phy_tx_*``
     - The beat is lost. A frame left open is closed later by the close beat
     - ``phy_tx_valid`` = 0
     - The first beat offered is the close beat, then a SYNC frame
   * - ``phy_rx_*``
     - The beat is ignored
     - Beats are ignored
     - A beat at the edge where the reset ends is taken. Beats outside a frame
       are ignored until the next ``phy_rx_start``
   * - ``host_tx_*``
     - The beat is lost. The next beat accepted is counted as the first of a
       subframe
     - ``host_tx_ready`` = 0
     - ``host_tx_ready`` stays 0 until the transmitter has synchronized with
       its peer
   * - ``host_rx_*``
     - The beat is lost, and the rest of that subframe is never delivered
     - ``host_rx_valid`` = 0
     - Delivery resumes with whole subframes, starting from the peer's base,
       so subframes delivered shortly before the reset may come again
   * - ``axi_*``
     - The transfer is lost and gets no response. A write completing there
       has no effect
     - All readies, ``axi_bvalid`` and ``axi_rvalid`` = 0
     - A request presented in the first cycle is accepted and answered
       normally

While ``core_rst_n`` alone is asserted the AXI4-Lite slave keeps working. The
counters and TX_STATUS read 0, RX_STATUS reads 0x0000_1000, the RW registers
keep their values, and a COMMAND write does not fire. While ``reg_rst_n``
alone is asserted the core keeps running with the RW registers at their reset
values, the counters keep counting, and a COMMAND written just before the
reset does not fire. A COMMAND write fires only if the register reset is
first sampled at least two ``reg_clk`` edges after the edge that completes
the write, and its B response may still be lost to the reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI read and write to one register accepted at the same edge
     - The read returns the value before the write.
   * - AXI read accepted after a write to the same register completes
     - A read accepted at an edge after ``axi_bvalid`` has been seen at 1
       returns the new value. A read accepted between the write's completion
       and that point may return either value.
   * - Counter increment meeting a read
     - The read returns the count as it stood at one ``reg_clk`` edge between
       the AR handshake and the R handshake. Whether an increment near that
       edge is included is free, but the 32 bits are never torn.
   * - Clear command meeting an increment
     - The clear wins. The counter is 0 after that edge and the event is not
       counted. A read accepted two or more ``reg_clk`` edges after the
       COMMAND write completed sees the cleared count plus later events.
   * - Bank conflict in the reorder buffer
     - The write wins and the release read waits a cycle. The host may see
       ``host_rx_valid`` low for that cycle. The release still keeps one
       subframe per 34 cycles.
   * - Write and read on one bank of the retry buffer
     - The transmit rules keep them apart. Should they meet, the write wins and
       the retransmission read waits.
   * - Block ack meeting a retransmission
     - An ACK can only arrive between our frames, because the PHY delivers
       nothing while one of ours is open. If a retransmission's first beat is
       waiting unaccepted, the ACK is applied first and the waiting beat is
       withdrawn. Likewise a retransmission that is being picked waits for
       the ACK. The retransmission that then goes carries the new base and a
       number in [base, next), and an entry the ACK freed or acknowledged is
       not sent. This holds also for an ACK that arrives after the ack timer
       has expired.
   * - Block ack inside our open frame (a PHY fault)
     - A PHY that breaks its contract can deliver an ACK while one of our
       frames is open. R is the edge that samples its ``phy_rx_end`` beat,
       and the window applies it at R + 4. From release 1.4 a retransmission
       taken from the queue inside the frame is dropped if in the cycle
       before R + 4 it is still being read from the retry buffer or its
       header still waits in the data path. Behind a retransmission whose
       last beats are still in the retry buffer, the drop comes once those
       have left it, and always before its header goes. The ACK queues the
       number again if it leaves it unacknowledged in [base, next), so it
       goes later with the new base, and an entry the ACK freed or
       acknowledged is not sent.
       A retransmission whose header entered the output stage at R + 3 or
       earlier is sent to its end unchanged. The output stage holds the beat
       presented at the port and at most one beat behind it, so a number the
       ACK freed can reach the port only as one of the two beats after the
       last beat accepted at or before R + 3, and only if a beat is presented
       in the cycle after R + 3. If a drop leaves nothing to follow a CRC
       beat sent without end, the MAC stops the host and ends the frame with
       the close beat, presented at most three cycles after R + 4 or after
       the acceptance of the frame's previous beat, whichever is later.
       Waiting for ack starts at its acceptance. The queue offers nothing in
       the cycle after R + 4, where the close is decided. A number that the
       ACK leaves queued or queues again goes once more at a later subframe
       boundary of this frame if the frame goes on, and otherwise in the
       next frame, after the peer's answer to this one or, if that is lost,
       after the ack timer. Releases 1.0 to 1.3 send the
       retransmission in every case, also outside [base, next) (design
       review G9).
   * - Block ack covering a subframe in flight
     - A subframe is in flight from the edge that accepts its first host beat
       (E) until the PHY accepts its CRC beat (edge C). An ACK counts it when
       E is at most one edge after the edge that samples the ACK's
       ``phy_rx_end`` beat (R), and the window applies the ACK at edge R + 4.
       If the ACK is accepted with an SSN past that subframe, the subframe is
       still sent to its end with its header unchanged and counts in
       TX_SUBFRAMES, but its number is freed and never sent again, whether
       R + 4 comes before, at or after C + 1, the edge at which the CRC beat
       would set its entry. Base is the SSN from R + 4 on. Releases 1.0 and
       1.1 set the entry anyway when R + 4 is at or before C + 1, and at the
       next ACK or timer expiry retransmit the number plus WINDOW, outside
       [base, next) (design review L2). With an honest peer this case does
       not arise, and R + 4 at or after C needs a PHY that delivers inside
       an open frame.
   * - ACK and ack timer expiry in one cycle
     - The order is free. The window comes out the same, and TX_TIMEOUTS may
       or may not count the expiry.
   * - SYNC or resync meeting a release in progress
     - The release runs to its last beat undisturbed, and the host gets the
       whole subframe. Its slot takes no writes until the host has taken the
       last beat, so a subframe arriving for that slot meanwhile is dropped,
       counted in RX_DROPPED and sent again by the peer later.
   * - Resync to a base from head up to WINDOW past the effective head
       (receive rule 4b) while the host holds back a release
     - The subframes taken and not yet released still reach the host, whole
       and in order, and the numbers below the base that never arrived are
       skipped (from release 2.2). Meanwhile the ACKs carry the base as SSN
       and RX_STATUS shows head, which lags it. Releases 1.0 to 2.1 lose the
       held subframes (release notes, release 2.2). A base further on, or
       behind head, clears the scoreboard, and of the held subframes only
       the release in progress reaches the host.
   * - ACK owed while a new subframe's first beat waits unaccepted
     - The ACK goes first. The waiting beat is withdrawn or replaced by the ACK
       header, and the data frame starts after the ACK when the transmit rules
       allow it.

Measured figures
================

The testbench measures these figures and prints them as ``FIGURE name N``. A
cycle is a ``core_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Figure
     - Definition
     - Limit
   * - ``tx_latency_cycles``
     - Largest L over host beats accepted at edge t and accepted by the PHY at
       edge t + L. A beat counts only if, from the acceptance of its
       subframe's first host beat or the start of its frame, whichever came
       first, up to t + L, ``phy_tx_ready`` was 1, no received frame held the
       link, and no retransmission, SYNC or ACK was queued, owed or being
       sent. Printed by every run.
     - 6
   * - ``ack_turnaround_cycles``
     - Largest number of cycles from the edge that samples the
       ``phy_rx_end`` beat of an answered data frame or valid SYNC to the edge
       where the PHY accepts the header of the ACK that answers it, counting
       only frames after which ``phy_tx_ready`` stayed 1. Printed by every
       run.
     - 10
   * - ``tx_cycles_per_subframe``
     - Mean spacing in cycles between the acceptance of consecutive headers
       inside one transmitted aggregate. Workload run, PHY and hosts never
       stalling.
     - 34.0
   * - ``rx_cycles_per_subframe``
     - Mean spacing in cycles between the acceptance by the host of the first
       beats of consecutive subframes that came in one received aggregate.
       Workload run, PHY and hosts never stalling.
     - 34.0

The window for ``tx_latency_cycles`` reaches back to the subframe or frame
start because a PHY stall anywhere earlier leaves a backlog behind it. The PHY
carries 34 beats for every 32 host beats, so that backlog is never worked off
inside the frame.

The limits on the two latencies hold over every run, and those on the rates
over the workload run. The workload run also prints
``aggregate_turnaround_cycles``, the mean number of cycles from the acceptance
of an aggregate's last beat to the acceptance of the next aggregate's first
header. It has no limit and is not part of the rates.
