=========================
Cheddar-MAC specification
=========================

Cheddar-MAC (``cheddar_mac``) is the aggregation and retransmission MAC of our
link chip. It sits between the baseband PHY and the host bridge. On transmit
it takes 256-byte subframes from the host, gives each a sequence number, a
header and a CRC-32, and streams them back to back to the PHY as aggregates,
while keeping a copy of each in a retry buffer until the peer acknowledges it.
On receive it checks every subframe, parks the good ones in a reorder buffer,
hands them to the host strictly in sequence order, and answers data frames
with a block ack, a 64-bit bitmap of what has arrived. Configuration,
status and event counters are on AXI4-Lite.

Each direction sustains one subframe every 34 cycles of the 115 MHz core
clock, which is 2,048 bits per 34 cycles or about 6.9 Gb/s. The link is half
duplex, so the PHY either sends or receives.

We build the block flat on IHP SG13G2, as one level of about 19,400 cells and
eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. The first estimate was 31,000
cells. It was corrected to the count of the first netlist at ``WINDOW`` = 64
(see "Sizing"), with no logic added or removed. At that size a layout run takes
minutes, so a partition would only add abstracts, budgets and a second
sign-off. Ports, frame formats and registers are specified in the document
*Cheddar-MAC interface*.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 42 14 30

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - PHY PLL
     - 8.70 ns
     - Everything except the registers
   * - ``reg_clk``
     - ``core_clk`` divided by two in the chip's clock unit
     - 17.40 ns
     - AXI4-Lite slave and register file
   * - ``scan_clk``
     - Test pin
     - 40.0 ns
     - Every flop, in scan shift only

``reg_clk`` rises with every other rising edge of ``core_clk``. The
constraints define it as ``core_clk`` divided by two at its own port, so the
two clocks are timed together and every path between them is an ordinary
timed path. Nothing in the block is asynchronous and there are no
synchronizers. The core domain reads CONTROL and ACK_TIMEOUT straight from the
register flops, and the register domain reads the counters and status straight
from the core flops. Since these paths are timed synchronously, the core and
register clock trees are balanced against each other.

A pulse from the register domain lasts two core cycles, so the one command
(COMMAND[0], clear the counters) crosses as a toggle. The write flips a toggle
flop in the register domain. The core side keeps a copy that follows the
toggle in every cycle and has no reset, and the command fires in the core
domain when the two differ. The command is masked while ``core_rst_n`` is
asserted and while a register-domain flop, which is 1 whenever ``reg_rst_n``
is asserted, says the register domain is in reset. For example, after one
COMMAND write toggle and copy are both 1. A core reset alone then leaves the
copy at 1, so nothing fires when it ends. A register reset alone
clears the toggle, the copy follows it one core cycle later, and the mask
covers that cycle.

Two clock muxes (``mac_clock_mux``, one kit ``sg13g2_mux2_2`` each) at the
roots of the core and register trees select ``scan_clk`` when ``scan_mode`` is
1. There are two timing modes:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Case analysis
     - Clocks defined
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``core_clk``, ``reg_clk``
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk``

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to their own
clocks. Every flop that needs a reset uses its own domain's reset input
directly as a synchronous reset, and data-path registers have none. Either
reset may be asserted alone, in any cycle, or both together. What happens at
each port is given under "Resets at the ports" in *Cheddar-MAC interface*.

A core reset alone restarts the protocol state of both directions. The
transmitter sends the close beat followed by SYNC, and the receiver is fresh.
Subframes in flight across the reset may be lost. On the transmit side these
are the subframes in [base, next) that the peer has not yet delivered, and any
subframe partly taken from the host. On the receive side they are the parked
subframes and the rest of any subframe being released. A fresh receiver takes
its head from the peer's base, which can lie behind the head it had, so
subframes delivered shortly before the reset may be delivered to the host
again. No subframe is ever corrupted, and delivery after the reset is again in
sequence order. The counters and TX_STATUS read 0 and RX_STATUS shows a fresh
receiver. The register domain carries on meanwhile, the RW registers keep
their values, and a COMMAND write during the reset does not fire.

A register reset alone returns the RW registers to their reset values, and the
core domain uses those values (tx_enable = 1, ack timeout 0x200) from the
first ``reg_clk`` edge of the reset. AXI4-Lite transfers in flight are
dropped. The core domain keeps running and counting, and a COMMAND whose
toggle is cleared by the reset does not fire.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
   * - ``reg_rst_n``
     - 2 ``reg_clk`` cycles (4 ``core_clk`` cycles)

The first edge that samples a reset clears every control flop of the domain:
valid bits, beat and frame counters, window and scoreboard state, and the
handshake flops of its ports. A register without reset may be loaded one
cycle after the control that steers it, for example an SRAM enable, a skid
register or a stage of the ACK pipeline. The second edge loads such registers
under control flops that are already at their reset values, so no SRAM access and
no stale beat or pulse reaches the first cycle after the reset. We allow no
deeper chain of registers without reset behind a reset flop, so two edges of
the domain's own clock clear it.

For ``reg_rst_n`` the same argument gives two ``reg_clk`` edges (the AXI
handshake and response flops, then the read and write data registers behind
them). The core domain depends on the register reset only through the command
toggle. The toggle clears at the first ``reg_clk`` edge of the reset, the core
copy follows at the next ``core_clk`` edge, and the mask flop is 1 from that
first ``reg_clk`` edge until the edge after the reset ends. One ``reg_clk``
cycle of reset would already cover the copy's lag of one core cycle, so the
crossing needs nothing beyond the two cycles of the domain itself.

Frames
======

A subframe on the PHY is 34 beats: a header, the 256 data bytes in 32 beats,
and a CRC beat over header and data. The header carries a signature, the
type, the sequence number, the sender's window base, a retry flag and its own
CRC-8 check. In an ACK the bit of the retry flag is the sync-answer flag
instead. An aggregate is one PHY frame of 1 to WINDOW subframes back to
back, and a block ack (ACK) or SYNC is a control frame of its own, 3 beats
long. The bit-level formats are in *Cheddar-MAC interface*, section "Frames".

Some choices in the format matter for the protocol:

* Subframes sit at fixed offsets of 34 beats, so a corrupted header loses
  only its own subframe.
* The CRC-32 covers the header too. A header error that slips past the CRC-8
  would otherwise send data into the wrong slot under a good CRC. For the
  same reason a header's base only moves the window once the subframe's
  CRC-32 has passed.
* Every DATA header carries the sender's base, which lets a receiver notice
  that the sender has restarted.
* There is no "last subframe" flag. Under cut-through the third header of a
  three-subframe burst leaves about 30 cycles before the aggregator could know
  that no fourth follows. An aggregate ends with ``phy_tx_end`` on a CRC beat
  when no further subframe has been started, and the receiver uses
  ``phy_rx_end``.

Window rules
============

Sequence numbers count modulo 4096, and every difference below is taken
modulo 4096. ``WINDOW`` (32 or 64) is the span of sequence numbers that may be
outstanding, the largest aggregate, and the number of entries tracked in
flops on each side. The SRAMs hold 64 subframes whatever ``WINDOW`` is.

The receiver's head is the next sequence number owed to the host, and the SSN
of a block ack is that head. Every number before the SSN counts as
acknowledged. The transmitter's base is the latest SSN it has accepted. Bitmap
bit i always applies to the subframe numbered SSN + i, never to whatever
occupies a slot.

Transmit rules
--------------

After a core reset the transmitter is unsynced, base = next = 0, and every
entry is empty.

1. After the close beat, an unsynced transmitter sends a SYNC frame, and sends
   another at each ack timer expiry until it accepts a block ack. While
   unsynced it accepts only a valid ACK with the sync-answer flag set, which
   the peer sends in answer to a SYNC, and ignores every other ACK. The first
   such ACK sets base and next to the SSN and makes the transmitter synced,
   and its bitmap is ignored. From release 1.1 each ignored ACK counts in
   ACKS_IGNORED. Nothing new is numbered while unsynced. A SYNC
   that has been offered at the port or has started when the answer to the
   previous one is applied is still sent in full, unless a received frame
   makes the MAC withdraw it before its first beat is accepted. This is
   harmless, because the peer clears its
   scoreboard before any subframe of the new session reaches it, and a
   synced transmitter takes the answer as an ordinary ACK.
2. A new subframe takes the number next when the host's first beat of it is
   accepted, and next then increments. New numbers are only issued while
   synced and while next − base < WINDOW.
3. Each number s in [base, next) has an entry, indexed s mod WINDOW, with three
   bits: sent, acked and queued. sent is set when the PHY accepts the CRC beat
   of the subframe's first transmission, provided s is still in [base, next)
   once any ACK applied at the same edge is counted. From release 1.2 this
   holds. Releases 1.0 and 1.1 set the bit even after an ACK has freed s, and
   the entry then stands for s + WINDOW (design review L2). Only sent entries
   are ever queued, so the retry buffer is never read for a subframe that is
   still being written.
4. A valid ACK received while synced is accepted when SSN − base ≤
   next − base, and ignored otherwise, whatever its sync-answer flag. From
   release 1.1 each ignored ACK counts in ACKS_IGNORED. On
   acceptance the entries in [base, SSN) are freed and base becomes SSN.
   Each sent entry s in [SSN, next) gets acked = bitmap[s − SSN] and
   queued = not acked. Entries not yet sent are left alone. An acknowledged
   entry is kept until the SSN passes it, and a later ACK with its bit clear
   makes it unacknowledged and queues it again.
5. Queued entries are retransmitted in sequence order, nearest to base first,
   with the retry flag set, the current base in the header and a fresh CRC.
   An entry's queued bit is cleared when its retransmission's header is
   committed to the PHY. A retransmission never carries a number outside
   [base, next).
6. The ack timer counts ``core_clk`` cycles up to ACK_TIMEOUT (at least 64).
   It restarts when the PHY accepts the last beat of each data or SYNC frame
   and at each accepted ACK. It counts while no frame is being sent and the
   transmitter is waiting for an ack, or is unsynced, or has next ≠ base with
   nothing queued. On expiry an unsynced transmitter sends SYNC. Otherwise, if
   any entry is sent and not acked, all such entries are queued. Otherwise, if
   next ≠ base and the entry at base has been sent, it is queued as a probe,
   which carries the retry flag. Each expiry counts one in TX_TIMEOUTS. The
   expiry may come up to two cycles after the count is reached, which leaves
   room to pipeline the timer. A write that lowers ACK_TIMEOUT below the
   running count makes a running timer expire at most two ``core_clk`` edges
   after the edge that completes the write.

   While the close beat or a SYNC waits at the PHY port for
   ``phy_tx_ready``, a frame is being sent, so the timer neither runs nor
   expires. It does run while a received frame holds the SYNC back under
   rule 7, and an expiry there counts in TX_TIMEOUTS but adds no SYNC,
   because one is already owed. For example, a peer aggregate of 64
   subframes that arrives just after the close beat has gone holds the
   first SYNC back for about 2,200 cycles, and with ACK_TIMEOUT at its reset
   value of 0x200 the timer expires four times meanwhile.
7. No data frame starts, and ``host_tx_ready`` is low between subframes, in
   each of these cases:

   * from the ``phy_rx_start`` beat of any received frame until that frame
     ends and, when it must be answered (receive rules 1, 3 and 4), until the
     PHY accepts the last beat of our answering ACK,
   * from the acceptance of our data frame's last beat until an ACK is
     accepted or the ack timer expires ("waiting for ack"),
   * while unsynced, while the window is closed, while CONTROL.tx_enable is
     0, and while any entry is queued or a retransmission is being read.

   A condition that starts with an input takes effect late: a first host beat
   can still be accepted at the edge after the one that samples the
   ``phy_rx_start`` beat, and up to the third ``core_clk`` edge after the one
   that completes a CONTROL write that clears tx_enable. The hold after our
   own frame's last beat has no such lag.

   An ACK owed to the peer may always go. The conditions of the third item
   hold back new subframes only. While CONTROL.tx_enable is 0, the window is
   closed or an entry is queued, retransmissions, probes, SYNC and ACKs
   still go.
8. Between frames an owed ACK goes first, then SYNC, then data, and a data
   frame opens with a new subframe whose first beat the host has already
   handed over before any queued retransmission. Inside a data
   frame, at each subframe boundary the next subframe is the first that
   applies of: a new subframe whose first beat the host has already handed
   over, a queued retransmission, a new subframe if rule 2 allows one. If
   none applies, the aggregate ends with ``phy_tx_end`` on the CRC beat just
   sent. Retransmissions and new subframes may share an aggregate. With a PHY
   that keeps its contract no ACK or expiry can come while a frame is open,
   so each entry goes at most once per aggregate. An aggregate holds at most
   WINDOW subframes. The mux counts the subframes of the open aggregate and
   ends it with the WINDOW-th, whatever an ACK has done to the window
   meanwhile, and a retransmission already taken for the boundary that the
   count closes is dropped, to be queued again by the ACK or expiry that
   ends waiting for ack. Releases 1.0 to 2.0 count nothing, so after an ACK
   that frees the subframe whose frame start waits they send WINDOW + 1
   subframes in one aggregate (release notes, release 2.1).

An example of rule 4: base = 10, next = 14, and 10 to 13 have been sent. An
ACK with SSN 12 and bitmap 0b10 frees 10 and 11, moves base to 12, queues 12
and marks 13 acknowledged. If the receiver then restarts and loses 13, its
next ACK leaves the bit for 13 clear and 13 is queued again. Had 13 been freed by the
bitmap, it would never be sent again.

The sync-answer flag in rule 1 guards against an ACK from before our reset.
The peer may still owe an ACK for a data frame of our old session, and it
sends that ACK ahead of anything else, even after our SYNC if the SYNC was
corrupted. Its SSN and the scoreboard behind it belong to the old session, so
numbering from it would let old subframes reach the peer's host among new
ones. Only the ACK that answers a SYNC comes from a cleared scoreboard.

A subframe is in flight from the edge that accepts its first host beat until
the PHY accepts its CRC beat. Its number is already below next, so an ACK
whose SSN lies beyond it passes the range check of rule 4 and frees its
entry, although the PHY has not yet taken the subframe. An honest peer never
sends such an ACK, because it acknowledges only what it has received. A stale
or corrupted ACK that passes both CRCs can, and a link that runs for years
will see one. The transmitter then behaves as follows:

* The subframe is sent to its end unchanged. A frame that has started cannot
  be cut short, and the first subframe of a frame that has not started is
  sent when the transmit rules next allow a data frame.
* Its entry stays free, so it is never retransmitted or probed. If the ACK
  is applied before the edge at which the CRC beat would set the entry, or
  at that edge, the entry is not set. If the ACK is applied later, it frees
  the entry that the CRC beat has set, as for any sent subframe.
* Base is the ACK's SSN from the edge that applies it, and new subframes
  number on from next as before.

Only one write can put an entry for a number that base has already passed,
and release 1.2 closes it: the set of sent at the CRC beat. The other writes
cannot. acked and queued are written by an ACK for sent entries inside its
own range, and by an expiry for sent entries. A
retransmission's pick only clears queued. The retry buffer's slot s mod 64
is still written to the end of the subframe, but the next number that uses
the slot is s + 64, whose first host beat comes after every beat of s. On
the receive side an entry is marked at the CRC beat of the subframe that
chose it at its header, and head cannot pass that entry meanwhile, because
head moves only by releasing a marked entry or at the CRC beat of a
subframe.

Which base the subframe's header carries is set by when the header is built
(*Cheddar-MAC interface*, section "Subframes and frames"). The first
subframe of a data frame keeps the base of its first host beat even if the
frame starts after the ACK. This is the better outcome, since an honest
receiver that never had the subframe still takes it, where a header with the
new base would make that receiver resync past it and lose it.

The window applies an accepted ACK over several cycles, and a queue pick reads
the queued bits one cycle before it commits the retransmission's header. An
ACK that arrives after a timer expiry has queued entries (the PHY's delay is
not bounded) could otherwise free the entry that a pick has just chosen. To
avoid this, no queue pick starts in a cycle with ``rx_ack_valid`` or with the
ACK's entry write still pending. Waiting for ack ends with that write, so a
pick started in the next cycle sees the queued bits the ACK left.

Receive rules
-------------

After a core reset the receiver is fresh, head = 0, the scoreboard is clear,
no release is in progress and the receiver is not skipping forward.

Head is the next number owed to the host. While the receiver skips forward
(rule 4b), it also holds a skip target, the base that the peer has shown and
head has not reached yet. The effective head E is the skip target while the
receiver skips forward, and head otherwise. Numbers are modulo 4096.

1. A frame of exactly 3 beats whose header is a valid ACK or SYNC and whose
   CRC passes is a control frame. A frame of 34 beats or more is a data frame
   and is answered by an ACK, unless rule 4 leaves it unanswered. Every other
   frame is dropped unanswered.
2. A valid ACK is passed to the transmit side (SSN, bitmap and sync-answer
   flag) when its CRC beat has been checked.
3. A valid SYNC clears the scoreboard, ends a skip forward, makes the
   receiver not fresh, keeps head, and is answered by an ACK with SSN =
   head, bitmap 0 and the sync-answer flag set. Every other ACK has the
   flag clear. A SYNC is answered whether or not the receiver was fresh.
4. Each subframe at offset 34k of a data frame whose header is a valid DATA
   header is taken as follows:

   a. If the receiver is fresh, head becomes the header's base and the
      receiver is no longer fresh. A restarted receiver adopts the first valid
      base it sees, whatever its range.
   b. Otherwise, if the base lies outside [E − WINDOW, E], a resync is
      counted, and:

      * If the base lies from head up to E + WINDOW (base − head at most
        E − head + WINDOW), the receiver skips forward to it: the base
        becomes the skip target and the scoreboard keeps every mark. The
        peer frees a number only below its base or when an ACK showed it
        received, so the marked entries from head up to the base go to the
        host first, in order, and the numbers there that never arrived are
        passed over (rule 5).
      * Otherwise the scoreboard is cleared, head becomes the base, and a
        skip forward ends.

      If head is at the base when the header is judged, or releases and
      skips during the subframe bring it there, nothing moves and no resync
      is counted, and a skip forward ends at the subframe's CRC beat if
      it passes. After a failing CRC beat the skip goes on.

      The peer numbers subframes only below its base + WINDOW and takes an
      SSN only up to its next number, and every SSN we send is at most E.
      So its base lies beyond E + WINDOW only if it took two stale ACKs
      before sending a frame under the first one's base. A base further on,
      or behind head, is taken for a corrupted header that passes both
      CRCs or a peer that started anew. Passing over numbers for it could
      skip subframes that the peer still holds, so it clears as in earlier
      releases.
   c. The 32 data beats are written to the reorder buffer only if
      seq − head < WINDOW and seq − E < WINDOW, the entry is clear in the
      current scoreboard (also when steps a or b would clear it), and the
      slot (seq mod 64) is not the one being released. Head and E are the
      ones that steps a and b would give if the subframe moved the window,
      so a base outside [E − WINDOW, E] gives E = base, also when step b
      then moves nothing because head is at the base. Otherwise the
      subframe is dropped and counted, and the frame is still answered. So
      no number below the effective head is written.
   d. The entry is marked when the CRC beat passes. A subframe that was
      written but failed its CRC leaves the entry clear, so a later copy
      overwrites it.

   The header is judged when it arrives, and the write decision of step c
   already uses the head that steps a and b would give. The effects on the
   window (adoption while fresh, the resync and the mark) are applied only
   at the subframe's CRC beat, and only when the CRC passes. A partial or
   corrupted subframe therefore leaves head, fresh and the scoreboard as they
   were, even when its header carries a far base. Because step c still looks
   at the current marks, a subframe that moves the window is refused when
   its slot holds a marked subframe of the old window, and is sent again
   later.

   A subframe without a valid DATA header is skipped whole (34 beats) and
   counted as a CRC error. A partial subframe at the end of a frame is dropped.

   A receiver that is still fresh when a data frame ends, because no
   subframe of the frame had a valid DATA header and a passing CRC beat,
   leaves the frame unanswered and counts it in RX_DROPPED. Its head is
   still the reset value and says nothing about the peer's window, and an ACK carrying it could free
   subframes that this receiver has never delivered. Releases 1.0 to 2.0
   answer such a frame when a subframe in it had a valid DATA header and
   failed its CRC beat (release notes, release 2.1).
5. When the entry at head is marked and no release is in progress, a release
   starts. The entry is cleared, head increments at once, and the 32 beats of
   that slot stream to the host. A resync or SYNC during a release does not
   disturb it, and the released slot takes no writes until the host has taken
   its last beat. The next release can start as soon as the last read of the
   previous one has been issued, while up to five of its beats are still on
   their way to the host (four in the return buffer and one in the output
   register). So two slots can be excluded from writes at once, the one
   being released and the one still draining.

   While the receiver skips forward and head is below the skip target, an
   entry at head that is not marked is passed over: head increments with
   no release, one entry a cycle, also while a release is in progress. An
   entry is not passed over while the subframe being received will write
   it. Once head has reached the base of a pending subframe that moves the
   window, no entry is passed over until that subframe's CRC beat, or the
   end of the frame that cuts it, even when a release has carried head past
   the base. The skip forward ends when head reaches the skip target.

   A release starts also while a subframe that moves the window is pending.
   That subframe is never written to the slot that such a release takes,
   because the release takes an entry marked before the subframe's header
   was judged, and step 4c refuses a subframe whose entry is marked.
   Releases 1.0 to 2.0 hold the release while such a subframe is judged or
   pending, so a resync at its CRC beat clears a head entry marked just
   before its header. A frame of subframe H with base H and H + 1 with base
   H + 1 then loses H (release notes, release 2.1).

   A resync to a base from head up to WINDOW past E keeps the marks
   because the peer has freed the numbers below its base, so a subframe
   that the receiver has taken and not yet released is never sent again. Releases 1.0 to 2.1
   clear the scoreboard at every resync and lose such subframes: a marked
   head entry whose release waits behind one in progress (the host holding
   ``host_rx_ready`` low), cleared by the resync of a header one ahead,
   is the case of design review N4 (release notes, release 2.2).
6. For each answered data frame and each valid SYNC, a snapshot of E, head
   and the scoreboard is taken once the last subframe's mark has settled.
   The ACK has SSN = E and bitmap bit i = entry E + i for
   i < WINDOW − (E − head), and the other bits are 0, so no bit stands for
   an entry below E. While the receiver does not skip forward, E = head and
   the bits below WINDOW are those of entries head to head + WINDOW − 1.
   ACKs that fall due close together are merged. If the ACK header is still
   waiting to be taken by the transmit mux when a
   new snapshot is due, it is replaced by the newer snapshot. A request that
   comes after the header has been taken is held and served with a new
   snapshot once the ACK has been sent. In both cases the sync-answer flags
   of the merged requests are OR-ed, so an ACK whose snapshot follows a SYNC
   always answers it.
7. The reorder buffer never stalls a write. When a write and a release read
   meet in one bank, the read waits a cycle.

Examples of receive rule 4b with WINDOW = 64, head = 100 and no skip in
progress: a base from 36 to 100 is taken as it is. A base of 101 or of 164
makes the receiver skip forward to it: the marked entries from 100 up are
released in order, the others passed over, and the ACKs meanwhile carry the
base as SSN. A base of 30 or of 165 clears the scoreboard and makes head
the base.

.. include:: protocol_models.rst

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Job
   * - ``mac_tx_aggregator``
     - Takes host subframes on ``host_tx_*``, numbers them while transmit
       rule 2 allows, builds their headers, cuts the data through to the transmit
       mux, writes it to the retry buffer, and counts framing errors
   * - ``mac_retry_buffer``
     - Four SRAMs banked by sequence number, with a write port for new
       subframes and a read port for retransmissions
   * - ``mac_tx_window``
     - The block-ack processor: the entries, base, next, synced, the ack
       timer, the retransmission queue in sequence order, probes and SYNC
       requests
   * - ``mac_tx_mux``
     - Picks the next frame and subframe, builds ACK, SYNC and retransmission
       headers, inserts the CRC beats and the close beat, and drives
       ``phy_tx_*`` with a skid buffer on ``phy_tx_ready``
   * - ``mac_rx_deaggregator``
     - Registers ``phy_rx_*``, splits frames into subframes, checks headers
       and CRCs, classifies frames, passes ACKs to ``mac_tx_window``, writes
       data to the reorder buffer and drives ``link_hold``
   * - ``mac_rx_scoreboard``
     - WINDOW entries, head, fresh, resync and marking
   * - ``mac_reorder_buffer``
     - Four SRAMs striped by beat, where writes win a bank conflict
   * - ``mac_rx_release``
     - Streams the head subframe to ``host_rx_*`` once it is marked, with a
       skid buffer on ``host_rx_ready``, and keeps the released slot from
       writes
   * - ``mac_ack_generator``
     - Snapshots the scoreboard, aligns it to the effective head with a
       64-bit rotate in two stages, and offers the ACK's header and bitmap
       beats to the mux
   * - ``mac_regs``
     - AXI4-Lite slave and register file in the ``reg_clk`` domain, with the
       register side of the command toggle
   * - ``mac_counters``
     - The event counters in the core domain (ten in release 1.0, eleven from
       1.1), with the core side of the command toggle

The wrappers hold everything that names a kit cell or macro:
``mac_sram_512x64`` (the SRAM, its tie-offs and its read capture register),
``mac_crc32_d64`` (64-bit CRC-32 update), ``mac_crc8_d56`` (header check),
``mac_clock_gate`` (``sg13g2_slgcp_1``) and ``mac_clock_mux``
(``sg13g2_mux2_2``).

The two sides meet only through these ``core_clk`` signals:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Signal
     - From, to
     - Meaning
   * - ``rx_ack_valid``, ``rx_ack_ssn[11:0]``, ``rx_ack_bitmap[63:0]``,
       ``rx_ack_sync``
     - ``mac_rx_deaggregator`` to ``mac_tx_window``
     - One-cycle pulse for each valid ACK received, with its SSN, bitmap and
       sync-answer flag
   * - ``ack_valid``, ``ack_data[63:0]``, ``ack_last``, ``ack_ready``
     - ``mac_ack_generator`` and ``mac_tx_mux``
     - The ACK's header and bitmap beats, ``ack_last`` on the bitmap. The mux
       adds the CRC beat and the framing
   * - ``ack_sent``
     - ``mac_tx_mux`` to ``mac_ack_generator`` and the deaggregator
     - One-cycle pulse when the ACK's CRC beat is accepted
   * - ``link_hold``
     - Receive side to transmit side
     - 1 from a received frame's start until it ends and, if it is answered,
       until ``ack_sent``. For a frame left unanswered it falls at the
       frame's end.
       Also 1 during a core reset

The counters take one-cycle event pulses (``ev_tx_subframe``,
``ev_tx_retransmit``, ``ev_tx_timeout``, ``ev_ack_sent``, ``ev_ack_received``,
``ev_host_framing``, ``ev_rx_subframe``, ``ev_rx_crc_error``,
``ev_rx_dropped``, ``ev_rx_resync``, and from release 1.1
``ev_ack_ignored``). ``mac_tx_window`` judges each captured ACK once, in the
range check, and raises exactly one of ``ev_ack_received`` and
``ev_ack_ignored`` for it in the next cycle. The status reaching ``mac_regs`` is
``tx_base``, ``tx_next``, ``tx_synced``, ``tx_waiting``, ``rx_head`` and
``rx_fresh``. The configuration leaving it is ``cfg_tx_enable``,
``cfg_ack_timeout`` and the core-domain pulse ``cmd_clear_counters``.

Buffers
-------

Both buffers use the wrapper ``mac_sram_512x64``. A read issued at edge t
drives the SRAM output about 6.5 ns later at the slow corner, and the
wrapper's capture register loads it at edge t + 1, so ``rdata`` is valid from
t + 1 until the next capture. The capture register is clock-gated and loads
only in the cycle after a read.

The retry buffer puts subframe s in bank s[1:0] at address {s[5:2], beat},
giving 64 slots (slot = s mod 64). A new subframe is written as its beats are
accepted from the host, and retransmissions read it back. Transmit rule 7
keeps new writes and retransmission reads apart, but the unit still gives a
write priority and stalls the read should they meet in one bank.

The reorder buffer stripes each subframe across all four banks (bank
beat[1:0], address {slot[5:0], beat[4:2]}). A subframe arriving at one beat per
cycle and a release reading one beat per cycle both step through the banks in
turn, so each bank sees 8 writes and 8 reads per 34 cycles. When they meet,
the write wins and the read waits a cycle, which shifts its phase so that the
two no longer meet until the write stream pauses. That costs a few cycles per
subframe at most, and the 2 header and CRC cycles of every 34 absorb them.

Latency and throughput
======================

Each stage passes one beat per cycle. On transmit the PHY carries 34 beats
per subframe, so the aggregator throttles ``host_tx_ready`` to 32 beats in
34 cycles and the backlog never grows. On receive 34 beats come in per
subframe and 32 go out to the host.

Cut-through
-----------

With the PHY ready and nothing queued or owed, a host beat accepted at edge t
is accepted by the PHY at edge t + L with L ≤ 6. The header needs the
sequence number taken when the first beat is accepted, so it goes one cycle
after the first data beat could have, and the data follow it. The first data
beat of a subframe therefore has the largest L. The plan for a subframe whose
first beat is accepted at t:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - t
     - Host input register takes the first data beat (the host accepts it)
   * - t + 1
     - Aggregator registers the header fields, with the sequence number taken
       at t. The data beat moves into a one-beat delay stage
   * - t + 2
     - Header check (CRC-8) registered with the header
   * - t + 3
     - Transmit mux register selects the header
   * - t + 4
     - PHY output register holds the header
   * - t + 5
     - PHY accepts the header
   * - t + 6
     - PHY accepts the first data beat (L = 6)

With the host at full rate, beat i of the subframe is accepted at t + i and
leaves at t + 6 + i, the CRC beat leaves at t + 38, and the next subframe's
header, whose first beat is accepted at t + 34, leaves at t + 39. The
aggregate then runs without a gap. The transmit RTL may place its registers
differently, but the bound of 6 holds in every run.

Block-ack turnaround
--------------------

The header of the ACK answering a data frame or SYNC is accepted by the PHY at
most 10 cycles after the edge that samples the frame's ``phy_rx_end`` beat,
because the PHY spends the rest of the inter-frame space. The bitmap beat
follows the header. Nothing in this path touches an SRAM. The plan, with r
the edge that samples the last beat:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - r
     - PHY receive input register takes the last CRC beat
   * - r + 1
     - CRC comparison registered
   * - r + 2
     - Scoreboard entry marked, end of frame seen, ACK requested
   * - r + 3
     - Snapshot of the effective head and scoreboard, ACK header and its
       check built (SSN = E), first rotate stage
   * - r + 4
     - Header offered to the transmit mux, second rotate stage
   * - r + 5
     - Transmit mux register
   * - r + 6
     - PHY output register holds the header
   * - r + 7
     - PHY accepts the header (limit r + 10)

The three spare cycles are kept for placed timing, where the CRC compare, the
rotate or the mux may need another stage, and the RTL may place its stages
differently as long as the bound holds in every run.

Between aggregates
------------------

The rate figures are measured inside aggregates, because the window is closed
between them. After a 64-subframe aggregate the transmitter waits about 16
cycles for the ACK, so an average over a whole run would be
(64 × 34 + 16) / 64 = 34.25 cycles, and 34.5 at WINDOW = 32, although nothing
inside the aggregates is slower. The time between aggregates is measured as a
figure of its own. The figures and their definitions are in
*Cheddar-MAC interface*, section "Measured figures".

Timing plan
===========

The sign-off corner for setup is slow (1.08 V, 125 °C) with 5% OCV derates
early and late, and hold is checked at both the slow and the fast corner. The
clock uncertainty is 0.26 ns for setup and 50 ps for hold.

SRAM read path
--------------

The SRAM's clock-to-output at the slow corner is 6.42 to 6.73 ns across the
Liberty table. With a capture register right at the pin (about 10 fF) it is
about 6.5 ns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 8.70
   * - Setup uncertainty
     - −0.26
   * - SRAM clock to ``A_DOUT``, slow corner, 10 fF
     - −6.50
   * - 5% late derate on it
     - −0.33
   * - Setup of the capture flop
     - −0.30
   * - Left for skew and the wire from pin to flop
     - 1.31

About 1.3 ns cannot carry a 64-bit bank mux, let alone a trip along the
channel. So every SRAM output goes only into the capture register in its
wrapper, which is placed at the pins, and every bank mux is a later stage.
Since only one bank drives a read bus in a given cycle, the mux can be a
distributed AND-OR along the channel.

SRAM input hold
---------------

The SRAM inputs have setup to spare (their setup requirement is negative),
but their hold requirement at the slow corner is large, while a launching
flop's clock-to-output is only about 0.33 ns after the early derate:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Pins
     - Per SRAM
     - Hold, slow
     - Hold, fast
     - Short at slow, with uncertainty
   * - ``A_DIN``
     - 64
     - about 1.0 ns
     - about 0.4 ns
     - about 0.7 ns
   * - ``A_ADDR``
     - 9
     - about 0.85 ns
     - about 0.35 ns
     - about 0.55 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 3
     - about 0.4 ns
     - about 0.2 ns
     - about 0.1 ns

Unusually, the slow corner is the harder one for hold here. Eight SRAMs have
608 such pins. One ``sg13g2_dlygate4sd3_1`` gives about 0.7 ns at the slow
corner for 16.3 um², so we budget 600 to 1,200 hold cells and 10,000 to
20,000 um² of them in the channels, next to the pins. The cell, area and
channel budgets below count them. ``A_BM`` is tied high and ``A_DLY`` to 1, so
they need no delay. The kit's fast SRAM view is characterized at −55 °C while
the fast corner is −40 °C, so the fast hold figures on SRAM pins are
estimates.

Port budgets
------------

Each port budget is the part of the period left to the chip outside the
block, counted from the mean clock arrival at the port registers. Since every
port is registered, what is left inside is a port buffer and a wire:

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 20 20

   * - Ports
     - Clock
     - Outside
     - Inside, after uncertainty
     - Inside path
   * - ``phy_*``
     - ``core_clk``
     - 3.5 ns
     - 4.94 ns
     - Port buffer and wire
   * - ``host_*``
     - ``core_clk``
     - 4.35 ns
     - 4.09 ns
     - Port buffer and wire
   * - ``axi_*``
     - ``reg_clk``
     - 7.8 ns
     - 9.34 ns
     - Port buffer and wire
   * - ``core_rst_n``
     - ``core_clk``
     - 4.35 ns
     - 4.09 ns
     - Buffer tree to every core reset flop
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8.70 ns
     - 8.44 ns
     - Buffer tree to every register reset flop
   * - Every port in ``shift``
     - ``scan_clk``
     - 20 ns
     - 19.74 ns
     - ``scan_en`` tree to every flop

In ``func`` the scan ports also get half the period of their clock. The only
tight budget is ``core_rst_n``, which drives several thousand flops across
the whole core. With the kit's fanout limit of 8, that is a buffer
tree of five levels plus repeaters on the 2.3 mm run, which we expect to take
about 2 ns at the slow corner.

The deep logic of the core domain is the 64-bit CRC-32 update, the 64-bit
rotate of the ACK bitmap, the ACK applied across 64 entries, and the 64-entry
priority search of the retransmission queue. Each gets a pipeline stage of
its own where placed timing asks for one.

Clock tree
----------

Our clock-tree check holds the built trees of ``core_clk`` and ``reg_clk`` to
these limits in ``func`` at the slow corner. The other corners and
``scan_clk`` are reported only.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Quantity
     - Limit
     - Measured as
   * - Skew of each clock
     - 0.15 ns
     - Latest less earliest clock arrival over its flops
   * - Insertion delay of each clock
     - 1.5 ns
     - Latest clock arrival at any of its flops
   * - Balance of ``core_clk`` and ``reg_clk``
     - 0.15 ns
     - Difference of their mean arrivals over their flops

The skew limit is the skew that the placement margin below allows for. The
insertion delay is bounded because the port budgets count from the mean
clock arrival at the port registers, so every nanosecond of insertion moves
their reference by as much. A longer tree also gives each SRAM clock pin and
its capture registers more clock path that they do not share, and the 5%
derate on that part comes off the 1.31 ns left on the SRAM read path. SRAM
clock pins are listed apart and do not count in the skew. The balance
matters because the paths between the core and register domains are timed
synchronously, so any offset between the two trees comes straight off their
slack.

Floorplan
=========

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Standard cells after scan, first estimate (31,000 cells at about
       16 um²)
     - 0.50 mm²
   * - SRAMs, 8 × 784.48 × 191.34 um
     - 1.20 mm²
   * - Starting utilization, cells and macros over the core
     - 54%
   * - Core area, (0.50 + 1.20) / 0.54
     - 3.15 mm²
   * - Core at 1.6:1
     - 2,240 × 1,400 um (3.136 mm², 54.2%)
   * - Margins
     - 32 um east and west, 20 um north and south
   * - Die
     - 2,304 × 1,440 um, 1.600:1

The die keeps the core's ratio of 1.6 only if the margins keep it too, which
is why the east and west margins are 1.6 times the north and south ones. With
20 um all round the same core would give 2,280 × 1,440 um, a ratio of 1.583.
The exact core is snapped to the 0.48 × 3.78 um site by the floorplan script,
and the ratio must stay between 1.59 and 1.61.

At RTL freeze the outline was corrected from the measured cell area. The
netlist holds 0.376 mm² of standard cells after the scan swap (placement run
P5), so the core for 54% is (0.376 + 1.201) / 0.54 = 2.92 mm².

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value at RTL freeze
   * - Standard cells after the scan swap, measured at the floorplan
     - 376,279 um²
   * - SRAMs
     - 1,200,819 um²
   * - Core at 1.6:1, snapped to 4,519 sites by 359 rows
     - 2,169.12 × 1,357.02 um (2.944 mm²), 53.6% at the start
   * - Margins
     - 32.16 um east and west (67 sites), 18.90 um north and south (5 rows)
   * - Die
     - 2,233.44 × 1,394.82 um (3.115 mm²), 1.6012:1

The smaller core keeps the SRAM bands and the 80 um channels, and takes the
difference out of the side strips (272 um each) and the gap between the SRAM
columns, which grew to 56 um because every wire between a channel and the
middle region passes through it (see the placement run records).

Macros
------

The SRAMs form two bands of 2 × 2. In each band the outer row sits on the core
edge and the inner row faces it, pins to pins, across an 80 um channel. The
two macros of a row stand apart so that routes pass north to south between
them (31 um in the first plan, 56 um at RTL freeze), so a band is about
2 × 784.48 + 56 = 1,625 um wide and 2 × 191.34 + 80 = 462.68 um tall. The retry buffer takes the south band and
the reorder buffer the north one, both centred east to west.

Both channels run east to west, which is the direction of their traffic.
Retry writes come in at the east end from the aggregator, and retransmitted
data leaves at the west end for the PHY. Reorder writes come in at the west
end from the deaggregator, and released data leaves at the east end for the
host. The SRAMs block Metal1 to Metal4, so this traffic must stay in the
channels.

An 80 um channel has about 190 tracks on each of Metal3 and Metal5, the
horizontal signal layers, at a pitch of 0.42 um. Each channel carries about
150 to 200 nets along it (64 bits of write data, the address and enables,
64 bits of read data) and holds the 256 capture registers of its band
(about 17,600 um² as scan flops) and its share of the hold cells. Each
channel is about 1,600 × 80 um, or 128,000 um², and half of that is kept free
of cells for the pin access of about 300 pins per SRAM edge. The channel
width is a first guess and is set from global route congestion.

Regions
-------

Beside the bands there is a strip on each side, (2,240 − 1,600) / 2 = 320 um
in the first plan and 272 um at RTL freeze. The west strip holds the PHY-side logic (deaggregator, scoreboard, ack
generator, transmit mux), and the east strip holds the host-side logic
(aggregator, release). The region between the bands, about 1,600 × 475 um,
holds the transmit window and the counters. The
register block sits in the north-east corner under its pins.

The free area outside the macros is about 1.94 mm², so the cells fill it to
about 26% on average. That spare room is meant for the capture registers,
hold cells and bank muxes that crowd round the SRAM pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Edge
     - Pins
   * - ``phy_tx_*``
     - West, lower half
     - 68
   * - ``phy_rx_*``
     - West, upper half
     - 68
   * - ``host_tx_*``
     - East, lower half
     - 67
   * - ``host_rx_*``
     - East, upper half
     - 67
   * - ``axi_*``
     - North, east part
     - 106
   * - ``core_clk``, ``reg_clk``, ``scan_clk``
     - South, under the gap between the SRAM columns
     - 3
   * - Resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, middle third
     - 16

The 136 pins on the west edge take 720 um per half, about 10 um each, which
leaves plenty of room.

The clock pins sit under the gap between the two SRAM columns of the
retry buffer, which is the only way north through the south band below
Metal5. The clock trunk then runs straight up the gap to the middle region.
From a pin under an SRAM it has to go round the macro, which took about
1.6 ns at the slow corner.

Power grid
==========

The grid has Metal1 follow-pins along the rows, Metal5 straps across the core
and over the SRAMs, TopMetal1 vertical straps and TopMetal2 horizontal
straps. The SRAM supply pins run upright on Metal4, so the Metal5 straps over
the macros cross and connect them. The block's supply pins are the TopMetal2
straps. The SRAMs' array supply is tied to VDD inside the block, so the block
has one supply (VDD) and one ground (VSS).

Two rules shape the pitches, which the power-grid script sets. Static IR drop
must stay within 2% per rail at the workload's activity, which is 24 mV at
1.20 V. And a TopMetal2 line wider than 5 um must keep 5 um from any line
that runs beside it for more than 50 um (the kit's TM2.bR), rings and straps
included, which we measure ourselves on the final layout. Since the chip's
own drop adds to the block's, the 2% is the block's share only.

Scan and clock gating
=====================

Every flop is a scan flop. The flow swaps each flop for its scan twin before
the power grid and stitches eight chains after placement, by location. Each
chain stays within one clock root, so no chain crosses between the core and
register trees. The register domain, which holds a small share of the flops,
gets one chain, and the core domain's flops are split into the other seven.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the chain lengths
are recorded at the first placement.

Register banks that hold their value for many cycles are clock-gated through
``mac_clock_gate`` (``sg13g2_slgcp_1``, with ``scan_en`` on its test input so
that every flop shifts). These are the window state, the counters, the SRAM
capture registers and the configuration registers. The SRAM enables are held
off while ``scan_en`` is 1 (``A_MEN`` = enable and not ``scan_en``), so shifting
never touches the SRAM contents.

Sizing
======

WINDOW
------

The window tracked in flops moves the cell count more than anything else. We
synthesize first with WINDOW = 64, and then set WINDOW to whichever of 32 and
64 gives a count nearer 31,000 cells. It stays there. At 32 the largest
aggregate halves, but the rate inside an aggregate does not change. The SRAMs
hold 64 slots either way, and ACK bits from WINDOW up are 0. The cell count
at the first synthesis is recorded in the run records.

The first estimate of 31,000 cells was corrected from the measured netlist to
the planned size of 19,430 cells at ``WINDOW`` = 64, with no logic added or
removed. Most of the difference lies in the estimate's allowance for hold
buffers and scan, and in register-heavy units that came out smaller than
planned. The sign-off's ``cells`` setting of 39,000 is not a planned size. It
is twice the measured count on purpose, a ceiling against synthesis settings,
which alone move the count by half.

The outline is a goal of the sign-off from RTL freeze on: the die area must
lie between 3.09 and 3.12 mm². That is the outline that 54% starting
utilization gives for the cell area measured at freeze (3.092 mm² at exactly
54% with the present margins, 3.115 mm² for the frozen die at 53.6%).

Margins
-------

Every stage of the flow before sign-off estimates something that sign-off
measures, so it closes setup against a margin on top of the 0.26 ns
uncertainty. The margin shrinks as the estimates are replaced:

.. list-table::
   :header-rows: 1
   :widths: 20 22 24 14 20

   * - Stage
     - Clocks
     - Wires
     - Setup margin
     - Covers
   * - Placement
     - Ideal
     - Estimated from placement
     - 0.40 ns
     - Skew, clock derate, wire error
   * - Clock tree
     - Propagated
     - Estimated from placement
     - 0.25 ns
     - Wire error, clock net detours
   * - Global route
     - Propagated
     - Estimated from placement, on the tracks that global routing leaves
     - 0.25 ns
     - As at the clock tree, and detours
   * - Detailed route
     - Propagated
     - Extracted
     - 0.08 ns
     - Extraction differences, hold repair
   * - ECO
     - Propagated
     - Extracted
     - 0.04 ns
     - Extraction differences

At placement we expect about 0.15 ns of skew across a 2.2 mm tree at the slow
corner, about 0.1 ns from the 5% derates on the part of the clock paths that
launch and capture do not share, and about 0.15 ns from a 10% error in wire
delay on the long channel paths, whose wires take about 1.5 ns. Together that
is 0.40 ns. Once the tree is built, the wire error and the detours of clock
nets remain, 0.25 ns, which is within the 0.26 ns by which a checkpoint's
slack may differ from sign-off from the clock tree on. Global route keeps
that margin, because it times on the placement estimate too. The parts of
each margin, and the gap measured at each checkpoint on the final run, are
in *Cheddar-MAC flow*, section "Stage margins". The per-layer RC of
the flow is taken from extraction at the slow corner's RC, so the margins
cover estimation error only, and not the corner.

Hold is repaired against the 50 ps uncertainty everywhere, and at the SRAM
input pins against another 0.10 ns. The hold cells there are inserted after
the clock tree on estimated wires, and that extra margin covers the shift of
the macro clock arrival after routing and the difference between the SRAM's
−55 °C fast view and the −40 °C corner.

The starting utilization is 54%, cells and macros over the core. The
floorplan check holds it there until RTL freeze, when the outline is
recomputed from the measured cell area.

Releases
========

Release 1.0 is the design frozen at RTL freeze and the layout built from it,
which was handed to the chip. Release 1.1 adds one register, ACKS_IGNORED at
0x048 (*Cheddar-MAC interface*, section "Registers"), and changes nothing
else at the ports or in the other registers. Because it came after the
hand-over, release 1.1 is an engineering change order (ECO) on release 1.0's
routed database, and the repository still rebuilds release 1.0 byte for byte.

The change touches three units and the top level, which connects them:

* ``mac_tx_window`` gives the range check a third outcome. Beside
  ``ack_apply`` and ``ack_adopt`` it registers ``ack_ignore``, set for a
  captured ACK that is neither applied nor adopted, and drives it out as
  ``ev_ack_ignored``. Like the other two it is cleared by a core reset, and
  it feeds the counter alone. The timer, the queue pick and
  ``tx_new_allowed`` do not see it, so an ignored ACK changes nothing at the
  ports.
* ``mac_counters`` gets an eleventh counter for that event, with its own
  clock gate and the same clear as the other ten.
* ``mac_regs`` reads the new count at word 0x012.

The count is read across from the core domain like the other counters, so
the rules of *Cheddar-MAC interface*, section "Requests that meet", hold for
it unchanged. The block has no version register, and the ID stays as it is,
so software takes the release from the chip's own revision. A release 1.0
block reads 0 at 0x048.

Release 1.1 adds 34 flops (``ack_ignore``, one more bit of the counters'
event register and the 32-bit count) and one ``mac_clock_gate``. The flops
are scan flops like every other, and the gate takes ``scan_en`` on its test
input. They join the shortest chain, the one on ``scan_in[6]`` with the 119
flops of the ``reg_clk`` domain, at its head, which makes it 153 long. The
longest chain keeps its 481 flops, so the scan load stays at 481 shift
cycles. In shift mode both domains take ``scan_clk``, and the join from the
last ``core_clk`` flop to the first ``reg_clk`` flop is timed like any other
shift path.

ECO of release 1.1
------------------

The ECO starts from release 1.0's final database, the routed, filled and
signed-off layout that was handed over, so that what it changes is measured
against what the chip has. The patched RTL is synthesized with release 1.0's
script and settings, and the two netlists are compared register by register.
Only the 32 ``axi_rdata`` registers come out changed, and 34 flops and the
new clock gate have no partner in release 1.0. The ECO brings in the new
registers and the fan-in cones of all 66 as the new netlist has them, but
stops at every net whose logic release 1.0 already holds. It then removes
only the old cones of the changed registers, from their data pins back, as
far as nothing else reads them. Release 1.0's cells stay where they are and
keep their sizes, and the new cells are placed beside what they connect to.

The ECO has three targets of its own, which its sign-off configuration holds
as goals:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells of release 1.0 moved
     - 0
     - The change needs no room that the rows do not have. Only fillers make
       way
   * - Cells added
     - 1,188
     - Synthesis of the change adds 594 cells: the 34 flops, the clock gate,
       and 559 gates and tie cells of the cones that release 1.0 does not
       hold. The ECO may add as many again for buffers, clock leaves and
       repair
   * - Nets rerouted
     - 4,036
     - The change alters the pins of one net for each added cell (at most
       1,188), of the 438 existing nets that the new cones read, and of the
       392 that the removed cones read, 2,018 in all. The router may move a
       neighbour out of the way for each of them

The cells added count what synthesis of the change adds, not the difference
of the two netlists' sizes. That difference is −166 cells, because
synthesis of the whole patched RTL also restructures logic that the change
does not touch, which the ECO leaves as release 1.0 has it.

The ECO routes the patch as placed first, and then repairs in rounds on
the extracted wires of the whole layout, with the ECO's 0.04 ns of
"Margins". Only the nets that a round's repair changes are timed on the
placement estimate until the round routes them. At least one repair round
runs, and more while setup misses 0.04 ns or hold misses, up to four rounds
in all. A first version repaired on the placement estimate with the clock
tree's margin, and read the window's paths through rewired nets up to
0.60 ns optimistic, more than that margin covers.

Release 1.2
-----------

Release 1.2 fixes the fault of design review row L2 that releases 1.0 and
1.1 share. When an accepted ACK frees a subframe in flight, the CRC beat of
that subframe no longer sets its entry (transmit rule 3 and the paragraphs
after the transmit rules). The ports, the registers and their timing, the
rate of one subframe per 34 cycles and both latencies stay as in release
1.1, and so does every outcome with an honest peer. It is an ECO on release
1.1's routed database, and the repository still rebuilds releases 1.0 and
1.1 byte for byte.

The change is one term in ``mac_tx_window``. The CRC beat's one-hot write
of ``sent`` is gated by a check that the subframe's number lies in
[base, next), and an ACK applied at the same edge clears the bit again, so
the order of the two writes no longer matters. The check compares only the
entry index: the offset of the number's index from base's, modulo WINDOW,
against next − base. While subframe s is in flight, next is at most s + 2,
because the data path holds only a few beats and the host cannot hand over
the first beat of s + 2 before the PHY has taken the CRC beat of s. So
s + WINDOW is never numbered meanwhile, next − base is at most 1 after an ACK that freed s, and a
freed s gives an offset of WINDOW − 1 or WINDOW − 2. No register is
added. A check on all 12 bits of the number would have needed the bits
above the index in ``mac_tx_mux``, which release 1.1 has no flops for, and
it estimated about 1 ns worse at synthesis.

ECO of release 1.2
------------------

The ECO starts from release 1.1's final database, the routed, filled and
signed-off layout of its release run, which is what the chip now holds.
Release 1.0's database would not do, since release 1.1's cells and wires
would then be made anew and the change would not be measured against the
chip. The patched RTL is synthesized with release 1.0's script and settings
and compared with release 1.1's synthesized netlist. The 64 ``sent`` entries
of ``mac_tx_window`` come out changed and no register is new. Synthesis
maps the entries' next-state logic anew down into the ACK's bitmap logic,
so their cones are cut where a net has the same logic as a net of the
database, not only the same gates (*Cheddar-MAC flow*, section "ECO
stage"). That leaves 262 cells, 70 of them inverters on nets whose
complement the database holds, against 1,175 when cut by structure alone.
The ECO removes the old next-state logic of the entries as far as nothing
else reads it, and repairs only the nets that the change touched, so
release 1.1's cells stay where they are, keep their sizes and keep their
timing elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells of release 1.1 moved
     - 0
     - No new register, so no new room is needed. Only fillers make way
   * - Cells added
     - 524
     - Synthesis of the change adds the 262 cells of the cones. The ECO may
       add as many again for buffers, sizing and hold repair
   * - Nets rerouted
     - 1,762
     - The change alters the pins of one net for each added cell (at most
       524), of the 180 existing nets that the new cones read, and of the
       177 that the removed cones read, 881 in all. The router may move a
       neighbour out of the way for each of them

The checkpoint slack correlation holds at each repair round's checkpoint as
for release 1.1, with the ECO's 0.04 ns of "Margins".

Release 1.3
-----------

Release 1.3 is the tape-out database. It changes no logic, no port and no
register, and the bench, the models and every figure of the interface stay
as in release 1.2. It adds three things that the chip needs before the masks
are made: spare cells for a later fix in metal alone, timing of the scan
capture cycles, and metal fill to the kit's density rules. Like the releases
before it, it is an ECO on the routed database of the release before, and the
repository still rebuilds releases 1.0, 1.1 and 1.2 byte for byte.

The ECO starts from release 1.2's final database (``8_eco`` of release 1.2's
ECO, GDS ``e0f7f581…``), the routed and signed-off layout of its release run,
which is what chip integration holds. Its stages run in this order: the spare
cells, repair of any capture hold miss, decap cells in place of fillers,
fill, timing with the fill, and repair on the filled layout of whatever then
fails. A repair on the filled layout
is another round of the ECO stage on release 1.3's database, after which the
fill stage runs again. The generator's grid is fixed to the origin, so that
changes fill only where the repair changed wires. Release 1.3 needed none,
since the timing with fill meets setup and hold in every mode.

Spare cells
~~~~~~~~~~~

A metal-only fix rewires cells that are already on the die. The fixes so far
show what such a fix needs. Release 1.1 needed a read multiplexer slice
(``a22oi``, ``a221oi``, ``nand4``), a counter and 34 flops, and release 1.2 a
compare of the window index (``xnor2``, ``nor3``, ``a21oi`` and inverters).
Both were far larger than a spare group can serve, so the groups are sized for
the small fixes that follow a tape-out: a counter bit or a pipeline stage (a
flop, an XOR and a NAND), a compare of four bits (four XNORs and a NAND4), and
one or two bits of a select or read mux.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - Counter bit, pipeline stage or a retimed flag
   * - ``sg13g2_xor2_1``
     - 2
     - Half adder of a counter bit, parity
   * - ``sg13g2_xnor2_1``
     - 4
     - Four-bit equality compare
   * - ``sg13g2_nand4_1``
     - 1
     - Reduction of the compare
   * - ``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``
     - 2, 1
     - Mux slice of a read or select path
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 2
     - Enables and next-state terms
   * - ``sg13g2_mux2_1``
     - 2
     - Select of one bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nor3_1``
     - 2, 2, 1
     - Glue logic
   * - ``sg13g2_inv_1``, ``sg13g2_buf_2``
     - 2, 1
     - Polarity and drive
   * - ``sg13g2_tielo``
     - 9
     - Ties of the group's 71 inputs, eight at most on each (the library's
       fanout limit)

Each of the eleven units that hold registers gets one group: 26 spare cells
and 9 tie cells, 385 cells in all. A group covers 457 um², so the eleven add
5,030 um², 1.1% of the cell area.
A group is placed at the centre of its unit's registers, and the legaliser
puts each cell on the free site nearest to that point, where only fillers
stood, so no cell of release 1.2 moves. Where a unit's centre falls in a full
region, its group lands further out (up to 155 um for the retry buffer, whose
registers sit around four SRAMs). Every input of a spare cell is tied low,
flops included: their clock and reset pins are held low, so a spare flop
holds 0, joins no clock tree and no scan chain, and draws only leakage. The
outputs are left open. Spares and their ties are kept from repair.

A group serves logic near it. The units are long (the reorder and retry
buffers span about 1.5 mm, ``mac_tx_mux`` about 1 mm), so a spare can be a few
hundred micrometres from the logic that a fix changes. On the window's range
check, the worst path, the group of ``mac_tx_window`` lies about 210 um from
the compare's last gate, and the wire there alone would cost about 0.25 ns.
A fix on a path with less than about 0.5 ns of slack therefore needs a
spare within about 100 um, which the groups do not promise. A spare flop
that is put to use needs a 1 on ``RESET_B`` (a spare inverter of its group
on its tie net gives one) and a clock from a tree leaf with fewer than 8
sinks. It stays off the scan chains, since its scan enable is tied.

The cells are named by unit and kind, ``eco_1_3_spare_UNIT_CELL_N`` (for
example ``eco_1_3_spare_tx_window_xnor2_1_3``), their ties
``eco_1_3_spare_UNIT_tie_N`` and the tie nets ``eco_1_3_spare_UNIT_low_N``. A
metal-only ECO finds the spares it needs by that name and by distance from
the logic it changes, in an ECO script on the routed database: it disconnects
each used input from its tie net and connects it to the fix, connects the
output, and routes only those nets. That changes Metal1 to Metal5, their vias
and the fill on those layers near the new wires. Activ, GatPoly, the contacts
and the wells stay as they are, so only the metal masks are made again.

Scan capture
~~~~~~~~~~~~

In capture, ``scan_mode`` is 1 and ``scan_en`` is 0 for the one or more
cycles between two shifts. Both root clock muxes then pass ``scan_clk``, so
the core and register trees run from one clock, and the paths between them
are single-cycle paths of that clock, timed for setup and hold like any
other. The block has no divider of its own (``reg_clk`` arrives divided at
its port), so nothing else changes at the roots. With ``scan_en`` low every
flop takes its functional input and every clock gate follows its own enable,
as in functional mode, and the SRAMs take their functional enables. The
constraints of the mode (``cheddar_mac_capture.sdc``) follow the shift mode's:
``scan_clk`` at 40 ns with 0.26 ns of setup and 0.05 ns of hold uncertainty,
``scan_mode`` and ``scan_en`` held by case analysis, and every port at 20 ns,
half the period, against the mean clock arrival. ``core_clk`` and ``reg_clk``
reach only the unselected inputs of the muxes and are constrained like the
other inputs. Apart from the two case analyses, which make the mode, there
is no false path, multicycle path or other exception.

Sign-off's worst capture figures are those of shift, since both modes'
worst paths are the same input ports (+16.08 ns of setup at the slow
corner, +0.055 ns of hold at the fast one). Inside the block, capture hold at
the fast corner on release 1.3 before fill is +0.202 ns from the register to
the core domain (func +0.185 ns), +0.360 ns from the core to the register
domain (``axi_rdata``, func +0.358 ns), +0.138 ns into the SRAMs' inputs and
+2.15 ns into their capture registers, as in func. The ECO times capture at
both corners beside func and shift, so that its hold repair would see a
capture miss.

In every mode ``scan_en`` is held by case analysis, so its fall ahead of the
first capture edge is not timed by sign-off. The layout flow leaves it free
in func and times it there as a ``core_clk`` input with 4.35 ns of input
delay, which the ECO's final timing meets, so it reaches the 3,516 flops,
the 33 clock gates and the SRAM enables well within the 40 ns that the tester
gives it ahead of the capture edge.

Metal fill
~~~~~~~~~~

Fill comes from the kit's own generator (``filler.py`` and its three macros
for Activ and GatPoly, Metal1 to Metal5, and the two top metals), run
unchanged from the installed PDK, as the fill stage of the flow
(*Cheddar-MAC flow*, section "Metal fill stage"). The generator keeps 0.42 um
between metal fill and wires on Metal1 to Metal5 and 3.0 um on the top
metals. Its Metal step lays large squares, then 1 um squares in what is
left, at a fill-to-fill distance that it asks for in a dialog when KLayout
has a window, and takes as 1.5 um (Metal1, Metal2) and 2.0 um (Metal3 to
Metal5) without one. At those batch distances the block stays under the
kit's minima on every metal (run F3: 27 to 31% against 35%). The stage
therefore answers the dialog: a short script stands in for its widgets, so
that the generator in batch mode reads 0.45 um on Metal1 to Metal5, a little
over its rule M*Fil.b of 0.42 um, with 2.45 um squares on a 2.9 um pitch and
1 um squares on a 1.45 um pitch. The generator fills only inside a seal
ring, which a block has not, so the stage hands it the block inside a
seal-ring frame and removes the frame again. Keep-outs of the stage's own go
in as the kit's no-fill layers:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Keep-out
     - Size
     - Reason
   * - Clock wires
     - 2.0 um on their own layer
     - Clock nets carry the largest share of the block's skew budget, so
       fill beside them is kept to what lies above and below
   * - Wires of the setup paths with least slack
     - 2.0 um on their layer and the layers above and below
     - Every path under 2.0 ns of setup slack on the unfilled layout (func,
       slow corner, one path an endpoint: 1,353 paths and 4,116 nets on
       release 1.3). Without it, the dense fill took the window's range
       check from +0.215 to −0.028 ns (trial run FT1). A bound of 0.6 ns
       (41 paths) kept the range check at +0.175 ns, but the register read
       paths (``axi_rdata``) lost up to 0.58 ns, which broke the checkpoint
       slack correlation (runs F5, FC2). At 2.0 ns fill costs the 500 worst
       endpoints at most 0.10 ns (run FC3)
   * - SRAMs
     - Outline, Metal1 to Metal4
     - The macro's own layers, 38 to 48% dense already. Metal5 and the top
       metals are filled over it, since Metal5 cannot reach its window
       density otherwise
   * - SRAM pin edge
     - 10 um band, Metal1 to Metal5
     - The read and write buses land there, and the pins' own spacing rules
       stay clear of fill
   * - Die edge
     - 3.05 um
     - The largest fill distance of the kit (the top metals), so that the
       chip's fill outside keeps its own
   * - Activ and GatPoly
     - Every instance, grown by 1.5 um
     - Device layers never go over a cell, and the generator's Activ step
       ends in seconds with this input instead of not within half an hour

The top metals' 5 x 10 um squares fit between the supply straps only where
the generator's fixed grid falls into a gap, so the stage runs that step in
five passes on shifted copies (*Cheddar-MAC flow*, section "Metal fill
stage").

Activ is the one layer that fill cannot raise far enough. The generator's
Activ squares are 3.4 um, and a standard-cell row is 3.78 um high with an
NWell edge across its middle, which Activ fill must keep 1.0 um from, so
Activ fill goes only where no row or SRAM stands (33.0% of the block after
fill in run F3, against 35%). The fillers in the rows are the place left: an
8-site filler carries 5.3 um² of Activ and 3.4 um² of Metal1, two 4-site
decap cells (``sg13g2_decap_4``) in its place 7.1 um² and 8.6 um². The ECO
stage of release 1.3 therefore ends by cutting each filler of 8 or 4 sites
into 4-site slots and putting a decap in each slot where the decap's Metal1
off its rails keeps 0.25 um from every other Metal1 shape that the router
sees (wires, the Metal1 of vias, pins and obstructions of the cells beside
it; the technology LEF's widest Metal1 spacing is 0.22 um), and a 4-site
filler where it does not (*Cheddar-MAC flow*, section "ECO stage"). No wire
moves. On release 1.3, 136,188 of 159,476 slots take a decap; the others
lie beside the routers' Metal1 pieces. Decaps are spacer cells: sign-off
counts them neither as added cells nor in the cell area, and they add
0.054 mW to the block's power on sign-off's workload (run X8).

Fill goes into the GDS alone, in the block's top cell, and the database keeps
none. The decks accept fill in the GDS alone, and a later ECO then routes in
the database with no fill in its way and runs the fill stage again after it.
The generator's grid is fixed to the origin, so that rerun changes fill only
near the new wires. Sign-off's extractor ignores fill shapes in the database
anyway (a DEF with 12,800 fill squares gave a byte-identical SPEF, and again
with 20,000 on signoff 1.6d, run FP2).

Densities after fill, release 1.3 (run F6; "before" is the unfilled GDS,
decaps in):

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole block, before
     - Whole block, after
     - Worst 800 um window, after
     - Kit's minimum, whole and window
   * - Activ
     - 34.5%
     - 36.8%
     - 36.2%
     - 35%, 25%
   * - GatPoly
     - 23.5%
     - 24.9%
     - 22.1%
     - 15%, none
   * - Metal1
     - 37.1%
     - 41.0%
     - 38.6%
     - 35%, 25%
   * - Metal2
     - 17.9%
     - 38.8%
     - 27.4%
     - 35%, 25%
   * - Metal3
     - 21.3%
     - 39.0%
     - 29.4%
     - 35%, 25%
   * - Metal4
     - 20.5%
     - 44.6%
     - 33.5%
     - 35%, 25%
   * - Metal5
     - 14.7%
     - 48.9%
     - 39.3%
     - 35%, 25%
   * - TopMetal1
     - 14.9%
     - 29.3%
     - 26.9%
     - 25%, none
   * - TopMetal2
     - 22.6%
     - 26.0%
     - 25.5%
     - 25%, none

Every minimum and every maximum is met (highest: Metal5 50.8% in a window,
against 60% whole and 75% in a window), and the kit's density rules pass in
sign-off (run X9). Activ has the least room, 1.8
points over its minimum in the whole block.

The TopMetal2 check (TM2.bR) reads the fill with the drawn metal. A fill
square is 10 um long, so it never runs 50 um beside a wide strap, and the
check passes on the filled GDS.

The chip's own run of the generator would fill the gaps of the block's fill
and over the SRAMs on Metal1 to Metal4. The chip draws one rectangle over
the block's outline on the no-fill layers of Activ and of every metal
(1/23, 8/23, 10/23, 30/23, 50/23, 67/23, 126/23 and 134/23), which the
generator honours (*Cheddar-MAC integration notes*, section "Metal fill").
GatPoly needs none, since the Activ marker keeps the generator's GatPoly
fill off too, and a GatPoly no-fill shape may not exceed 400 x 400 um.

Timing with fill
~~~~~~~~~~~~~~~~

Fill adds capacitance that sign-off's extraction does not see. The project's
own extraction of the filled layout therefore stands in: the fill's metal
goes into the database as one grounded net for the extraction alone, which
is pessimistic for setup against floating fill (for hold the unfilled
figure is the bound, since fill only adds delay), and the layout is timed with
sign-off's constraints at the slow and fast corners in func, shift and
capture (*Cheddar-MAC flow*, section "Timing with fill"). ``make signoff``
fails where that timing misses setup or hold. The integration notes'
estimate of 0.14 ns of setup for every 10% of wire capacitance turned out
too mild for the paths with long, weakly driven nets. With the batch fill
(run FC1: 2.3% more wire capacitance) the window's range check lost 95 ps.
The dense fill without keep-outs from the paths (trial FT1: 7.6%) cost it
0.24 ns and left it at −0.028 ns; with the keep-out from paths under 0.6 ns
it kept +0.175 ns, but a register read path lost 0.58 ns of its 2.8 ns (run
FC2). With the stage's keep-out from every path under 2.0 ns (run
FC3), fill adds 5.2% to the wire capacitance, mostly on paths with slack to
spare, and costs the worst path 7 ps (+0.215 to +0.208 ns in func at the
slow corner), the 500 worst endpoints at most 0.10 ns, and any endpoint at
most 0.51 ns (a register read path, from 2.77 to 2.26 ns). Hold rises by
11 to 48 ps. The checkpoint slack correlation of release 1.3 is measured
against that timing and holds (largest difference 0.176 ns). The layer RC
fit on the filled extraction moves Metal3's capacitance to −14.8% and
Metal4's to −11.5% against the 10% limit, so the RC table gains fill's
part of each layer, and the stage margins a part for fill (*Cheddar-MAC
flow*, sections "Timing with fill" and "Stage margins").

ECO of release 1.3
------------------

The ECO starts from release 1.2's final database for the reason release 1.2
started from release 1.1's: it is what the chip holds, and what the ECO
changes is measured against it. Release 1.2's RTL is synthesized again, and
the comparison with release 1.2's netlist finds no register changed, so the
ECO brings in no logic and removes none. It places the spares, times
capture, routes the tie nets and repairs in rounds as the releases before,
and ends by putting decap cells where fillers stood (section "Metal fill").
Fill follows the stage. Sign-off counts neither decaps nor fillers among the
added cells.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells of release 1.2 moved
     - 0
     - Spares go on sites where only fillers stood
   * - Cells added
     - 500
     - The 385 cells of the spare plan, and 115 for repair, as many as
       release 1.2's repair added (113) with a little room
   * - Nets rerouted
     - 1,316
     - The ECO alters the pins of the 99 tie nets and of at most two nets
       for each repair cell, 329 in all. Routing the spares' tie nets moved
       2.8 neighbours for each new net, so the bound allows four nets for
       each of the 329

Release 1.4
-----------

Release 1.4 fixes design review row G9, the one functional weakness listed
for every release. With a PHY that breaks its contract and delivers an ACK
while our frame is open, a retransmission that the mux had already taken
from the queue was still sent after the ACK freed it, outside [base, next).
A PHY fault must not make the MAC break its own window rule. Release 1.3 is
the tape-out database, so the fix is made in metal alone, with release 1.3's
spare cells, as an ECO on release 1.3's final database. Ports, the
registers of the interface, every outcome with an honest PHY, the rate and
both latencies stay as in release 1.3, and the repository still rebuilds
releases 1.0 to 1.3 byte for byte.

The fix
~~~~~~~

The ACK is sampled at edge R (its ``phy_rx_end`` beat), and the window
applies it at R + 4, when base moves. ``ack_apply`` is the window's register
that is 1 in the cycle before R + 4. A retransmission taken inside an open
frame goes through four places before its header reaches the PHY: it is
loaded (``retx_loaded``, the retry buffer reading it), its header waits in
the data path register (``m_data``), the header enters the output stage (the
output register or the skid buffer behind it), and the PHY accepts it. In the
cycle before R + 4 the mux does this with it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Where the retransmission is
     - What the mux does
   * - Not yet taken
     - Nothing. The queue offers no retransmission from the ACK's capture to
       R + 4, and after it only numbers in the new [base, next).
   * - Loaded, and no retransmission before it still streams
     - Aborts the read as a withdrawn start does, and drops it at R + 4.
   * - Loaded behind a retransmission whose last beats are still in the
       retry buffer's queue
     - Owes the drop, and makes it in the first cycle after that
       retransmission's last beat has loaded, before the later header can
       load.
   * - Header waiting in the data path register
     - Does not take the header into the output stage at R + 4, and drops
       the retransmission with the same abort.
   * - Header in the output stage, or accepted
     - Nothing. The header was taken at R + 3 or earlier and goes to its end
       unchanged, as a subframe in flight does.

The abort empties the retry buffer's read queue, and the buffer reads idle
as soon as it has issued the last read of a retransmission, so the next one
can be taken while up to seven beats of the one before are still in flight
or queued. An abort then would lose that earlier retransmission's last
beats, which the bench's ``ack_in_open_frame`` run found on the first form
of the patch. Hence the owed drop, one flop (``drop_owed``).

A dropped retransmission left the queue when it was taken, so the ACK itself
decides its fate: at R + 4 the window frees it, marks it acknowledged, or
queues it again if it stays in [base, next) unacknowledged. It is then sent
again later with the new base. A retransmission only looked at between
frames (not taken) keeps the rules between frames, which withdraw it when a
frame arrives. The interface row "Block ack inside our open frame" gives the
promise at the ports.

A drop can leave nothing to follow a CRC beat that went without end, because
the CRC beat ahead was decided while the dropped retransmission was still
certain to follow. The first form of the patch then kept the frame open with
idle cycles, and when the ACK had freed every number and the host was idle,
nothing ended it: the ack timer does not run while our frame is open, and our
ACKs and SYNC answers wait for its end (design review I7). The mux now ends
such a frame itself, with the close beat that it offers after a core reset
(``phy_tx_end`` alone, data 0). A receiver closes an aggregate there after its
last complete subframe, as it would for a frame cut by our reset. The mux
decides it as it decides the end at a CRC beat:

* ``end_pending`` holds in DATA while the data path register is empty
  (``m_present`` low), no held beat is owed, no subframe is being loaded
  (source NONE) and no subframe is certain (``dp_next`` low). It stops the
  host (``tx_host_stop``, which holds ``host_tx_ready`` low at its next
  edge), as ``tx_new_hold`` does at a CRC beat that might end the frame.
* Once no first beat can be accepted from the host (``agg_host_open`` low),
  ``close_now`` moves the state from DATA to CLOSE. CLOSE offers the close
  beat and goes through CTRL_END to IDLE when the PHY has accepted it.
* The flop ``closing`` is set by ``close_now`` and cleared by the close
  beat's acceptance. While it is set the host stays stopped, and the
  window's ``tx_data_end`` is ``end_accepted`` rather than
  ``data_end_accepted``, so the close beat's acceptance is the end of our
  data frame: waiting for ack starts there and the ack timer restarts, as
  rule 7 asks.

If a retransmission or host subframe appears before ``close_now``, the frame
goes on with it. The queue search is stale in the cycle after R + 4, and
``close_now`` falls in that cycle, so a number still queued then, or queued
again by the ACK, always finds the frame closed. It goes in the next frame,
after the peer's answer to the closed frame or, if that is lost, after the ack
timer, as at a CRC beat (design review I5). The bench's sweep sees the close
beat 2 cycles after R + 4 with a ready PHY, or 2 cycles after the previous
beat's acceptance when the PHY holds the frame back; the interface promises
three.

With a PHY that keeps its contract ``end_pending`` never holds, because in
DATA between subframes the next subframe is always in the data path, loaded or
certain: ``dp_next`` falls only when that subframe's header is in the data
path register, and a queued retransmission leaves the queue only when it is
taken, unless an ACK is applied or a frame is received, neither of which can
happen while our frame is open. The bench checks this in every run: a close
beat inside a frame fails the run unless the PHY delivered a frame inside it.
A received data frame inside ours (rather than an ACK) never led to a close in
the bench's 150 positions, because the queue offers nothing while the frame is
received and the CRC beat ahead carries the end.

A compare of the loaded number against base would also tell whether the ACK
freed it, and 7 bits are enough. The number L was in [base, next) when it
was taken, base only moves forward and never past next, and next − base is at
most 64, so while the retransmission is loaded or in the data path, which
keeps new numbers from being issued, L − base lies in [−64, 63]. Bit 6 of
(L − base) mod 128 is 1 exactly when base has passed L. We do not use it. As
a gate chain it is an XNOR and a borrow through six bits, estimated at about
2.2 ns at the slow corner with the wires from the window's base to a spare
group, and the drop has to reach the data path register's valid, whose loads
had 2.7 ns of slack, and the abort, which had 1.9 ns. A spare flop holding
the compare would answer one edge late: in the cycle after R + 4 it still
gives the answer for the old base, and the header could be taken at R + 5.
The drop on ``ack_apply`` is exact at R + 4, needs no compare, and costs a
retransmission that the ACK leaves unacknowledged only a later slot.

The RTL change is in ``mac_tx_mux`` (patch ``eco/1.4/rtl.patch`` on release
1.2's RTL, which release 1.3 kept). The window passes ``ack_apply`` to the mux
as ``ack_applying``. With ``header_retx`` = ``m_header`` and ``source[1]``
(the data path carries a retransmission), the abort gains the term
(``ack_applying`` or ``drop_owed``) and not peeked and (``source[1]`` ?
``m_header`` : ``retx_loaded``). ``drop_owed`` is set when an ACK applies to
a retransmission loaded while ``source[1]`` holds, and cleared by the abort
or a core reset. The data path register counts as empty (``m_present``)
while ``ack_applying``, not peeked and ``header_retx`` hold. The frame
decisions (``data_ok``, ``dp_next``) still read the raw ``m_valid``, because
they sit on the CRC path, the worst in the mux (0.59 ns of slack through
``m_valid``). The frame's own end adds ``end_pending``, ``close_now`` and
the flop ``closing`` to ``mac_tx_mux``, whose new output ``tx_host_stop``
clears ``host_tx_ready`` in ``mac_tx_aggregator`` ahead of its other
branches. The gates clear it there, and ``end_pending`` only holds between
host subframes, where ``tx_new_hold`` has the same effect.

The cells
~~~~~~~~~

The patch is 25 cells, two of them flops: fourteen for the drop and eleven
for the frame's own end. Each was mapped by ``flow/spare_select.py`` to the
nearest free spare of its kind, measured from the middle of the pins it
connects to, a wide net counting with its pin nearest to the gate. The
group of ``mac_tx_mux`` gives 22 of them, and its multiplexers then run out.
One multiplexer of the drop comes from the group of ``mac_tx_window``,
since it reads two flops at the east end of the mux and feeds only the
owed flop's input. The two multiplexers that stop the host come from the
groups of ``mac_tx_window`` (beside ``host_tx_ready``'s input) and
``mac_ack_generator``. The drop's cells and distances are those of run M3,
and the end's are from run M5, which maps the drop's cells to the same
spares.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 10

   * - Gate
     - Function
     - Spare
     - Distance
   * - retx_next
     - ``source[1]`` ? ``m_header`` : ``retx_loaded``
     - ``eco_1_3_spare_tx_mux_mux2_1_0``
     - 238 um
   * - drop_n
     - ¬((``ack_apply`` ∨ ``drop_owed``) ∧ retx_next)
     - ``eco_1_3_spare_tx_mux_o21ai_1_0``
     - 136 um
   * - peeked
     - XNOR with its tied input, an inverter of not peeked
     - ``eco_1_3_spare_tx_mux_xnor2_1_1``
     - 151 um
   * - drop
     - ¬(drop_n ∨ peeked)
     - ``eco_1_3_spare_tx_mux_nor2_1_0``
     - 8 um
   * - abort_n
     - ¬(drop ∨ old abort)
     - ``eco_1_3_spare_tx_mux_a21oi_1_0``
     - 56 um
   * - abort
     - inverter, drives the abort net
     - ``eco_1_3_spare_tx_mux_inv_1_1``
     - 78 um
   * - hold_n
     - ¬(``ack_apply`` ∧ not peeked ∧ ``m_header`` ∧ ``source[1]``)
     - ``eco_1_3_spare_tx_mux_nand4_1_0``
     - 254 um
   * - present_n
     - ¬(``m_valid`` ∧ hold_n)
     - ``eco_1_3_spare_tx_mux_nand2_1_1``
     - 25 um
   * - present
     - ``m_present`` (NOR with its tied input), drives four loads of
       ``m_valid``
     - ``eco_1_3_spare_tx_mux_nor2_1_1``
     - 61 um
   * - behind
     - ``retx_loaded`` ∧ ``source[1]`` (multiplexer with a tied input)
     - ``eco_1_3_spare_tx_window_mux2_1_1``
     - 252 um
   * - owed_n
     - ¬(``drop_owed`` ∧ ¬abort ∨ ``ack_apply`` ∧ behind)
     - ``eco_1_3_spare_tx_mux_a22oi_1_0``
     - 211 um
   * - owed
     - ``drop_owed``, scan flop on chain 1
     - ``eco_1_3_spare_tx_mux_sdfrbpq_1_0``
     - 9 um
   * - owed_next
     - ¬(owed_n ∨ core reset)
     - ``eco_1_3_spare_tx_mux_a21oi_1_1``
     - 119 um
   * - high
     - inverter on its tie net, a 1 for the flop's ``RESET_B``
     - ``eco_1_3_spare_tx_mux_inv_1_0``
     - 28 um
   * - end_part
     - ¬(``_01997_`` ∨ ``_02454_`` ∨ ``dp_next``): DATA, data path empty,
       no held beat, nothing certain
     - ``eco_1_3_spare_tx_mux_nor3_1_0``
     - 86 um
   * - pending_n
     - ¬(end_part ∧ source NONE)
     - ``eco_1_3_spare_tx_mux_nand2_1_0``
     - 202 um
   * - pending
     - ``end_pending``, XNOR with its tied input
     - ``eco_1_3_spare_tx_mux_xnor2_1_0``
     - 17 um
   * - stop
     - ¬((pending_n ∨ (``agg_host_open`` ∧ ¬``dp_next``)) ∧ ¬core reset):
       core reset or ``close_now``, the reset term of ``state[1]`` and
       ``state[2]``
     - ``eco_1_3_spare_tx_mux_o21ai_1_1``
     - 106 um
   * - accepted_n
     - ¬``end_accepted``, XNOR with its tied input
     - ``eco_1_3_spare_tx_mux_xnor2_1_2``
     - 158 um
   * - closing_n
     - ¬(``closing`` ∧ accepted_n ∨ stop)
     - ``eco_1_3_spare_tx_mux_a22oi_1_1``
     - 30 um
   * - closing_next
     - ¬(closing_n ∨ core reset), the reset on C1 from ``net4383``
     - ``eco_1_3_spare_tx_mux_a221oi_1_0``
     - 34 um
   * - closing
     - ``closing``, scan flop on chain 1
     - ``eco_1_3_spare_tx_mux_sdfrbpq_1_1``
     - 17 um
   * - data_end
     - ``closing`` ? ``end_accepted`` : ``data_end_accepted``, the window's
       ``tx_data_end``
     - ``eco_1_3_spare_tx_mux_mux2_1_1``
     - 84 um
   * - stop_host
     - ``closing`` ? 1 : ``end_pending`` (``tx_host_stop``)
     - ``eco_1_3_spare_ack_generator_mux2_1_1``
     - 197 um
   * - host_ready
     - ``tx_host_stop`` ? 0 : old data of ``host_tx_ready`` (its A1 on the
       tie net)
     - ``eco_1_3_spare_tx_window_mux2_1_0``
     - 163 um

The group sits at the west end of the mux, 100 to 350 um from the signals
it reads, so the distance costs wire on the inputs: ``source[1]`` and
``retx_loaded`` grow to 580 um of half perimeter, ``ack_apply`` to 448 um,
which makes the window's flop's output 0.28 ns later. The host stop is the
longest new net (538 um), from the mux to the multiplexer beside
``host_tx_ready``. The slack of the paths that the patch joins, on the
project's extraction of run M5's layout against release 1.3's (slow corner,
func):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Slack, 1.3
     - Slack, 1.4
     - Margin used
   * - Abort (through ``_06175_``) to ``m_data``
     - 1.694 ns
     - 0.533 ns
     - 1.161 ns
   * - ``m_valid``'s four other loads, now on ``m_present``
     - 2.621 ns
     - 0.180 ns
     - 2.441 ns
   * - ``ack_apply`` to the window's entries
     - 1.654 ns
     - 1.201 ns
     - 0.453 ns
   * - ``m_valid`` and ``m_header`` to the CRC (``_17279_``)
     - 0.429 ns
     - 0.392 ns
     - 0.037 ns
   * - ``state[3]`` to the CRC (through ``_02454_``)
     - 0.329 ns
     - 0.184 ns
     - 0.145 ns
   * - Into ``host_tx_ready``
     - 1.852 ns
     - 0.734 ns
     - 1.118 ns
   * - Into ``state[1]`` and ``state[2]``
     - 2.538 and 2.428 ns
     - 2.262 and 2.135 ns
     - 0.3 ns
   * - Into and out of ``drop_owed``
     - –
     - 2.195 ns and 2.108 ns
     - –
   * - Into and out of ``closing``
     - –
     - 1.824 ns and 4.475 ns
     - –

The ``m_present`` chain and the CRC path through ``_02454_`` are the
tightest paths the patch touches. ``end_part`` reads ``_01997_`` and
``_02454_``, which lie on them, and the load of its 91 um branch costs each
about 0.1 ns; the extra sink on ``clknet_leaf_51__00515_`` makes
``state[3]``'s clock about 13 ps later. Into ``host_tx_ready`` the end
pending comes from the mux through the 538 um host stop and a 270 um detour
to the multiplexer beside the flop. On sign-off's extraction (run X13)
these paths have more room: ``m_data[30]`` +0.313 ns, ``crc_state[29]``
+0.325 ns and ``host_tx_ready`` +0.754 ns. The worst setup slack of the
block goes from 0.215 ns to 0.210 ns, on the window's path to
``ack_ignore``, which the patch does not touch. The fill keeps release 1.3's
keep-outs, so the patch's paths get the dense fill beside them: with fill
(run FC5) ``m_data[30]`` goes from 0.313 to 0.252 ns and ``host_tx_ready``
from 0.754 to 0.655 ns, and fill costs the 500 worst endpoints at most
0.133 ns (0.124 ns on the first form, 0.10 ns on release 1.3). Every path
still meets, +0.204 ns the worst.

The drop's flop joins scan chain 1 between ``u_tx_mux.state[1]`` and
``u_tx_mux.state[2]``, and ``closing`` joins behind it: ``drop_owed``'s scan
input takes ``state[1]``, ``closing``'s takes ``drop_owed``, both take the
scan enable of their neighbours (``net4530``), and ``state[2]``'s scan input
moves to ``closing``'s output. Chain 1 grows from 480 to 482 flops, one more
than the longest chain of release 1.3, so a scan load takes 482 cycles
instead of 481. Both clocks come from tree leaf ``clknet_leaf_51__00515_``,
16 um away, which had 6 sinks of the 8 that Liberty's fanout limit allows
and now has 8. Their ``RESET_B`` takes a 1 from a spare inverter on its tie
net, and their reset is the synchronous core reset on the data input, as
for every other register. At the fast corner the hold slack is 0.355 ns at
``drop_owed``'s data input and 0.223 ns at its scan input, 0.354 ns at
``closing``'s data input (from the core reset input, 0.360 ns in func) and
0.211 ns at its scan input, and 0.269 ns at the scan input of ``state[2]``
behind them, in func, shift and capture (project's extraction of run M5's
layout); the other new paths are checked with the rest of the block.

The masks
~~~~~~~~~

The ECO may change Metal1 to Metal5, Via1 to Via4, and the metal fill on
those layers. Every cell, filler and decap stays, with its master, place and
orientation, so Activ, GatPoly, the contacts, the wells, TopMetal1 and 2 and
the device fill stay exactly as in release 1.3. A spare's pins are on Metal1,
so its new wires start there. Release notes 1.4 give the masks that change,
from a comparison of the filled GDS of 1.4 and 1.3, layer by layer.

ECO of release 1.4
------------------

The ECO starts from release 1.3's final database (``8_eco`` of release 1.3's
ECO, filled GDS ``227e05ea…``), what the base masks hold. The stage runs in
its metal-only mode (*Cheddar-MAC flow*, section "ECO stage"): it rewires the
plan's spare pins from their tie nets, takes up the wires of every net whose
pins changed, routes those nets again, and runs no repair, since repair adds
cells. The fill stage then fills Metal1 to Metal5 of the new GDS and keeps
release 1.3's device and top-metal fill.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells added, removed, resized or moved
     - 0 each
     - A metal-only change. Spares are release 1.3's cells, and their
       fillers and decaps stay
   * - Nets rerouted
     - 236
     - The plan changes the pins of 59 nets: the 25 new ones, 21 that gain
       or lose a pin (among them a clock leaf, the core reset and a scan
       enable), and 13 tie nets that lose inputs. Routing release 1.3's
       spares moved 2.8 neighbours for each new net, so the bound allows
       four nets for each of the 59

Release 2.0
===========

Release 2.0 is the 125 MHz speed grade. The core clock runs at 8.00 ns and
the register clock, divided by two, at 16.00 ns. Scan shift and capture stay
at 40 ns. Corners, derates, uncertainty, the neighbours' port delays in
nanoseconds, layers, IR drop, the cycle counts and the outline are those of
releases 1.0 to 1.4. One subframe every 34 cycles each way is 7.5 Gb/s at
125 MHz. The die, its pins and their order are release 1.4's, so release 2.0
takes release 1.4's place on the chip. Its RTL is release 1.4's, with the
fixes of releases 1.1, 1.2 and 1.4, and its layout is a new tape-out database
built in one pass of the flow, with its own base masks.

Trial at 8.00 ns
----------------

Release 1.4's RTL was synthesized at 8.00 ns and taken through placement with
scan flops, clock gates, the 5% derates and the 0.26 ns uncertainty. The
placement stage repairs setup to its margin and times each clock gate's
enable against the gate's early clock (*Cheddar-MAC flow*, section "Stage
margins"). The table gives the worst setup path of each class at placement
and after routing (the flow's extraction at the slow corner), from
``scripts/path_classes.tcl`` on the build of run R1. Cell and wire are the
two parts of the data path's delay.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Class (launch to capture)
     - Placement (ns)
     - Routed (ns)
     - Cell / wire (ns)
     - Worst path
   * - ``mac_rx_deaggregator`` to itself
     - +0.619
     - +0.317
     - 6.45 / 0.05
     - ``crc_state[5]`` to ``ev_rx_crc_error``, the CRC-32 compare
   * - ``mac_tx_mux`` to itself
     - +0.716
     - +0.322
     - 6.50 / 0.04
     - ``m_header`` to ``crc_state[13]``, the CRC-32 update
   * - SRAM read, reorder buffer
     - +0.651
     - +0.489
     - 6.77 / 0.00
     - ``A_DOUT`` to its capture register, bank 1
   * - SRAM read, retry buffer
     - +0.652
     - +0.583
     - 6.77 / 0.00
     - ``A_DOUT`` to its capture register, bank 3
   * - ``mac_tx_window`` to itself
     - +0.801
     - +0.526
     - 6.45 / 0.03
     - ``base[0]`` to ``head_index[0]``, the queue pick
   * - ``mac_rx_scoreboard`` to itself
     - over +1.0
     - +0.579
     - 6.03 / 0.02
     - ``head[2]`` to ``header_accept``
   * - Host port to ``mac_rx_release``
     - over +1.0
     - +0.783
     - 1.99 / 0.02
     - ``host_rx_ready`` to ``host_rx_last``
   * - Clock-gate enables
     - over +1.0
     - +0.966
     - –
     - timed against the gate's clock, 0.80 ns early at placement

Of the 7,882 endpoints in func mode none is under 0 ns and none under
+0.26 ns at placement. After routing none is under 0 ns. Without the setup
repair at placement the worst path was +0.428 ns (the same CRC compare), so
the repair gained 0.19 ns. Sign-off of run R1's layout gave +0.404 ns of
setup and +0.064 ns of hold.

Every class is led by logic depth, about 40 gates and 6.0 to 6.5 ns of cell
delay, while wires take under 0.1 ns. That is the plan's intent, since every
long trip across the die has a register at each end. No class needs an RTL
pipeline stage, and none is added. A stage in the CRC paths would cost a
cycle in both budgets: the transmit latency would go from 5 to 6 of its 6
cycles and the block-ack turnaround from 5 to 6 of its 10. Release 2.0 keeps 5
of 6 and 5 of 10. The floorplan and the tree stay as in release 1.4, and the
fixes are in the flow alone (below). No exception is added or widened, and the
crossings between ``core_clk`` and ``reg_clk`` are timed in one core cycle of
8.00 ns as before.

SRAM read path at 8.00 ns
-------------------------

The plan's budget leaves 8.70 − 7.39 = 1.31 ns at 8.70 ns (section "SRAM read
path"), so about 0.61 ns at 8.00 ns. The tree costs part of that. Each SRAM
clock pin sits behind eight buffers after the root mux, and its capture
registers behind the clock gate of its wrapper and four buffers, so the
registers are clocked 0.25 ns before the SRAM. The shared part of the two
clock paths gives back 0.10 ns of derate. The worst bank of run R1 (reorder
buffer, bank 1, the flow's extraction at the slow corner):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 8.00
   * - Setup uncertainty
     - −0.26
   * - SRAM clock to ``A_DOUT``, with the 5% late derate
     - −6.77
   * - Setup of the capture flop
     - −0.33
   * - Capture clock before the SRAM clock (1.787 against 2.039 ns)
     - −0.25
   * - Clock reconvergence pessimism returned
     - +0.10
   * - Slack
     - +0.49

The other seven banks have +0.55 to +0.63 ns. A tree that put the capture
registers level with their SRAM would give the 0.61 ns of the plan.

Fixes in the flow
-----------------

Three weaknesses of the flow were fixed at their cause. Each is a setting of
``flow/settings_2_0.tcl``, and releases 1.0 to 1.4 keep the behaviour they were
built with, so they rebuild byte for byte.

* Placement repairs setup to its margin. Release 1.0's placement stage set a
  margin and never used it. Before the tree, each clock gate's clock pin is
  set 0.80 ns early and its gated clock back to the registers' ideal clock,
  so that the enable paths are timed against the gate's early edge (release
  1.4's routed tree clocked the gates 0.43 to 0.72 ns before the mean
  register). The margin itself was derived again from the gap measured at
  the placement checkpoint: 0.442 ns on the first one-pass layout (run L1),
  so 0.45 ns in place of 0.40 ns, and 0.354 ns on run R1.
* Global route repairs only when a path is short of its margin. Its repair
  sized every cell for slack and area, and on run L2 it resized
  3,177 cells of paths that met, 1,049 of them down, after the clock tree's
  checkpoint had timed them. That checkpoint then read
  ``u_tx_window.head_index[0]`` 0.32 ns optimistic, over the 0.26 ns that
  the correlation allows. On run R1 the largest gap from the clock tree on
  is 0.104 ns.
* Release 2.0 has its own technology set-up. On its layout R2 the layer fit
  of the routed nets put Metal3 at 0.1576 fF/um, 10.3% over the table's
  0.1414 fF/um, so the requirement's 10% did not hold. Release 1.0's Metal3
  is 0.1501 fF/um, within 5.8%. Release 2.0's routing fills Metal3 more
  densely, and its table takes Metal3 an eighth of the way from the bundle
  on every second track to the bundle on every track (0.1574 fF/um). On run
  R3, built with it, Metal3 lies within 3.5% and every layer within 6.1%.
  No other value of the table changes.
* The tape-out database is built in one pass: spares after global placement,
  decaps ahead of detailed routing, capture timed and repaired beside func
  and shift, a repair stage on the routed extraction, and the fill stage
  (section "Tape-out database in one pass").

Tape-out database in one pass
-----------------------------

Releases 1.3 and 1.4 reached the tape-out database through a chain of ECOs on
release 1.0. Release 2.0 is built from its RTL by ``make final-2.0`` and
filled by the fill stage.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Release 2.0
   * - Spare cells
     - Release 1.3's group of 26 beside each of the 11 units, and a second
       group beside ``mac_tx_mux``, since release 1.4's fix took 22 of that
       unit's 26. 312 cells, placed after global placement at the centre of
       their unit's registers. Gate inputs are tied low and gates are kept
       from repair
   * - Spare flops
     - 24, on the scan chains from the start. Each is clocked from its
       unit's ungated clock net, takes ``scan_en``, has its data input tied
       low and its reset tied high, and is stitched with the other flops
   * - Decaps
     - ``sg13g2_decap_4`` in every gap of four sites or more, placed ahead
       of detailed routing, where they leave Metal1 clean (159,525 on run R1)
   * - Capture
     - Timed and repaired at both corners beside func and shift at the
       clock tree, global route and the routed repair
   * - Routed repair
     - Up to three rounds on the routed extraction, each with the other
       cells locked, until setup has the ECO margin and hold is met in every
       mode (one round on run R1, for hold)
   * - Fill
     - The fill stage, with every layer, as for release 1.3

The chains are stitched anew, so their lengths differ from release 1.4's (the
longest is 489 flops). *Cheddar-MAC integration notes*, section "Scan and test", gives
each chain's length, and ``make check-scan-lengths`` compares them with the
layout of every release.

Release 2.1
===========

Release 2.1 is release 2.0 with three faults of its RTL mended (design
review N1 to N3), built into a new tape-out database by the same one-pass
flow, settings, technology set-up and spare plan, in release 1.4's outline
and pins. The periods, limits and cycle counts are release 2.0's.

Fresh receiver
--------------

A fresh receiver answered every data frame that held a complete subframe
with a valid DATA header, whatever its CRC, while ``fresh`` clears only when
such a subframe passes. The answer now follows the adoption's condition:
``mac_rx_deaggregator`` answers while ``rx_fresh`` is 0, or when the frame's
last subframe passed at the end beat or one cycle before it, which
``rx_fresh`` shows only two cycles after the CRC beat. The flop
``frame_headed`` goes.

Aggregate bound
---------------

An ACK that frees the subframe whose frame start waits, or an ACK inside our
open frame, makes room in the window for more than WINDOW subframes, and
nothing limited the aggregate itself. ``mac_tx_mux`` now counts the CRC
beats of the open frame (``frame_count``, six bits at WINDOW 64) and sets
``frame_full`` at the (WINDOW − 1)-th, so the WINDOW-th CRC beat carries
``phy_tx_end`` and whatever follows opens the next frame. The flag is a
register ORed into the CRC beat's end, so nothing joins the path from
``dp_next``. A retransmission taken from the queue for the boundary that
the bound closes is dropped as release 1.4 drops one behind an ACK inside
our frame, and the ACK or expiry that ends waiting for ack queues it again.
Without the drop it would wait through waiting for ack and go ahead of the
timer's queue, out of order.

Release during a pending move
-----------------------------

``mac_rx_scoreboard`` held every release while a header that moves the
head was judged or pending. Releases now go on. The slot exclusion of
receive rule 4c needs no hold, because no mark is set while a subframe is
pending, so a release in that time takes an entry marked before the header
was judged, and the header is refused on a marked entry. A move whose base
the releases reach before the CRC beat must not take head back, so
``base_reached`` is set when head equals the pending base and cleared by
the next header, and the commit edge compares head with the base itself.
The flop has the core reset, as all scoreboard state.

With 3,525 registers release 2.1 has seven more than release 2.0: the
count, its flag and ``base_reached`` added, ``frame_headed`` gone.

Technology set-up
-----------------

Release 2.1 has a set-up of its own, release 2.0's with Metal4 fitted
again. Its first layout with release 2.0's set-up (run R6) put the table's
Metal4 capacitance 10.0% above the layer fit of its routed nets, and 10.0%
with the fill's part, at the requirement's limit. Release 1.0, runs R2 and
R3 (release 2.0) had read +4.8%, +7.0% and +1.0%, so Metal4 moves by
several points between layouts of one flow. It now takes the mean of the
four fits, 0.1237 fF/um, 5.3% below the sparse bundle. Metal4 carries the
clock trunks and about an eighth of the signal wire, and enters the
placement estimate only through the clock wires' mean of Metal4 and Metal5.

Release 2.2
===========

Release 2.2 is release 2.1 with receive rule 4b changed so that a resync to
a base from head up to WINDOW past the effective head keeps the marks
(design review N4), built into a new
tape-out database by release 2.1's flow, settings, technology set-up and
spare plan, in release 1.4's outline and pins. The periods, limits and
cycle counts are release 2.0's.

Skip forward
------------

A resync cleared every mark and moved head to the base at once. When the
host held back the release before a marked head entry, the resync of a
header one ahead cleared that entry although the peer had freed it, and the
subframe was lost. ``mac_rx_scoreboard`` now keeps a skip target (12 bits)
and a ``skipping`` flag. A base outside the window of the effective head
that lies from head up to WINDOW past the effective head loads the target
at the CRC beat and leaves the marks alone. While head is below the target, a marked
entry at head is released as usual and an unmarked one is passed over, one
a cycle, by the increment that a release uses. The skip waits in the cycle
that judges a header, whose decision is registered only at the next edge,
on the entry that the pending subframe writes, and from the base of a
pending move on once head has reached it, so head never passes a number
that is still to be written or that the pending base says the peer still
holds. The
base-reached flag is now also set at the judging edge when head already
equals the base, since a move onto the head itself is now possible (a base
at head while the target lies further on). A base behind head still clears
the scoreboard and moves head there.

The header is judged against the effective head, and the write window is
the intersection of the windows of head and of the effective head that the
move would give. Every number that can be marked therefore lies in
[head, head + WINDOW), and each mark stands for one number.

``mac_ack_generator`` takes the effective head and the gap to head (seven
bits, WINDOW at most). It builds the SSN and the rotation from the
effective head as it did from head, registers WINDOW minus the gap with the
snapshot, and clears the bitmap bits from there up on the way into the
output register, because those bits would show entries below the effective
head under numbers WINDOW higher. RX_STATUS still shows head.

In the case of design review N4 the skip covers one number. Each move of
the skip target adds at most WINDOW to the distance from head, and an
unmarked entry is passed over in one cycle.
