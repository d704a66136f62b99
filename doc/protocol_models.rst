Protocol models
===============

The replay and ordering rules of the link are checked by two Murphi models in
``model/``, written before the RTL of the transmit window, the scoreboard and
the release. ``link_messages.m`` follows the frames between the two ends of a
link. ``window_pipeline.m`` follows ``mac_tx_window`` cycle by cycle. Both run
with ``make model`` (Rumur, outside CI), and their logs are written to
``build/model/``.

Message model
-------------

The model has one data direction. End A holds the transmit window (base,
next, and the ``sent``, ``acked`` and ``queued`` bits of each entry), the
synced and waiting flags and a pending SYNC. End B holds the receive state
(fresh, head, scoreboard, reorder slots, the release in progress with its
slot, and an owed ACK). ACK and SYNC frames use the same medium, which carries
one frame at a time because the link is half duplex.

Every rule of the transmit and receive sides is modelled as the specification
states it, at subframe granularity. A may build an aggregate from queued
retransmissions and new subframes, and the host of A may stop offering
subframes at any time. The medium may lose a whole frame, and each subframe of
a received data frame may arrive good, with a failing CRC (its data is written
but its entry stays clear), or with a bad header. The ack timer may expire in
any state in which it counts. The host of B may stall a release for any number
of steps. Either end may take a core reset at any point, which closes an open
aggregate after its last complete subframe, as the close beat does.

The data of a subframe is abstracted to the pair (session of A, sequence
number). A reorder slot holds such a pair or a corrupted value, and the host of
B reads the slot at the start and at the end of a release. These checks are
made:

===========  ==============================================================
property     check
===========  ==============================================================
ownership    no write goes into a slot whose data is marked or being
             released
data         the host receives a good value, both reads of a release agree,
             and the value belongs to the number being delivered
order        within a session of B, numbers are delivered in sequence with
             no gap or repeat, and data of an older session of A never
             follows data of a newer one
loss         within a session of A, no number is skipped, except the
             subframe whose release a reset of B cut short
progress     from every reachable state, a state can be reached in which A
             is synced, every number is acknowledged and delivered, and the
             link is idle (Rumur liveness, with resets switched off by a
             rule so that no path escapes through a reset)
===========  ==============================================================

The loss and order checks pin down what a core reset may cost, and the model
shows that nothing more is lost:

* After a reset of A, the subframes of its old session that B had not
  released when it took the SYNC are lost, marked ones included. The new
  session numbers from B's head, and its first subframe is the first one
  the host of B receives after the old session's last.
* After a reset of B, the subframe whose release was cut short is lost. The
  subframes that B released but whose numbers no accepted SSN had passed yet
  (at most ``WINDOW``) are delivered again, in order, before new ones.
  Subframes parked at B are not lost, because A keeps them until an SSN
  passes them and sends them again.

Sizes are ``WINDOW`` = 2, sequence numbers modulo 8 (so the window wraps),
two reorder slots (one per entry, as at ``WINDOW`` = 64) and one core reset of
each end.

Pipeline model
--------------

One rule firing is one ``core_clk`` edge. The inputs of a cycle are chosen
freely among those the rest of the block can present: the first host beat of
a new subframe, which takes next, the CRC beat of a new subframe, the start of
a queue pick at a subframe boundary, the end of the aggregate, an ack timer
expiry and an ACK. The entries hold the three bits of the RTL and no number,
so entry i stands for the number in [base, base + ``WINDOW``) whose index is
i. The ACK write, the expiry and the queue search look at every entry, as the
RTL does.

A new subframe is in flight from the edge at which its first host beat
increments next until the edge that writes its CRC beat
(``ev_tx_subframe``). The host's first beat of the next subframe can be taken
while the PHY still holds the CRC beat of the one before, so two new
subframes can be in flight, and their CRC beats come in order. A first beat
whose start a received frame or an owed ACK has pushed back waits outside the
frame, and the ack timer can expire meanwhile. New numbers are issued while
the window is not full and waiting for ack is clear, and also for two edges
after an entry was queued, because the host's first beat takes next two
edges after ``host_tx_ready`` was set from ``tx_new_allowed``.

An ACK can come at any cycle, with any SSN and bitmap, spaced only by the
length of a control frame. The PHY delivers nothing while our frame is open,
but a stale or false ACK that passes both CRCs, or one that arrives after a
first host beat was taken and before the PHY accepted the frame's start, must
still leave the window consistent. The model's ACK input is its range check,
which reads base and next as they stand two edges after the edge that samples
the ACK's ``phy_rx_end`` beat. The pipeline stages are:

=====================  =============================================  ==========
step                   reads (cycle c)                                writes
=====================  =============================================  ==========
ACK stage 1            base, next for the range check                 c
ACK stage 2            entries, the latched SSN and bitmap            c + 1
queue pick             ``queued`` bits, lowest from base's index      c
header commit          clears ``queued`` of the picked entry          c + 1
first host beat        base, next for the window check                c
CRC beat               base, next, the ACK write of cycle c           c
timer expiry           ``sent``, ``acked``                            c
=====================  =============================================  ==========

The CRC beat sets ``sent`` only while the entry's index lies less than
next − base above the index of base, and an ACK write at the same edge clears
it again. This is the rule of release 1.2 (``SENT_IN_WINDOW``). It compares
indices only, which is enough while at most ``WINDOW`` new subframes are in
flight, because the number ``WINDOW`` above a freed subframe is then not
issued before its CRC beat. The RTL has at most two in flight, and the model
takes that bound from the data path without checking it. With four in flight
at ``WINDOW`` = 3 the check fails. These properties are checked:

================  =============================================================
property          check
================  =============================================================
entries           every entry with a bit set stands for a number in
                  [base, next), an entry is sent only after the CRC beat of
                  its number was written, and only sent entries are queued
window            next − base never exceeds ``WINDOW``
retransmission    every committed retransmission header carries a number in
                  [base, next)
progress          from every reachable state, a state can be reached with
                  nothing queued, no pick pending and no new subframe in
                  flight (Rumur liveness)
================  =============================================================

Cover statements make the run fail unless each of these cases is reached:

* an ACK frees a new subframe in flight with nothing queued, with an entry
  queued, and with two subframes in flight, an entry queued and the window
  full,
* an ACK frees a subframe in flight across the wrap of the numbers,
* the CRC beat is written after, at and one edge before the ACK write that
  frees its subframe,
* an ACK that the range check ignores arrives while a subframe is in flight,
* an ACK and a timer expiry meet a first beat held outside the frame,
* a first beat is taken while an entry is queued.

Sizes are ``WINDOW`` = 3 with sequence numbers modulo 6. Three is the
smallest window in which an ACK can free two subframes in flight (the one
whose CRC beat the PHY holds and the next) while an older, sent number is
queued, which fills the window. At ``WINDOW`` = 2 this is the only case that
is not reached. Modulo 6 is the smallest multiple of ``WINDOW`` that tells a
full window from an empty one, so an entry freed at s can stand for the
different number s + 3, and the numbers wrap every six subframes.

``make model`` also builds a copy with ``SENT_IN_WINDOW`` false, the rule of
releases 1.0 and 1.1, and requires it to fail on the entry invariant. Each
run thus shows that the check still finds the fault of design review row L2
(see "Findings").

Decisions made for the models
-----------------------------

These points are not fixed by the rules and were decided as follows. The RTL
must keep them or the models must be changed with it.

* The ack timer never expires while the peer owes or sends an ACK, because
  the ACK turnaround (10 cycles and 3 beats) is far below the smallest
  timeout of 64 cycles. The pipeline model still allows an ACK at any cycle,
  since the PHY delay is not bounded and a stale or false ACK can pass both
  CRCs.
* A receiver that owes one ACK and must answer a second frame sends only the
  later snapshot.
* A reset of B cuts any frame on the medium. A frame cut by a reset of A is
  covered by the loss of a whole frame. The reorder buffer is treated as
  unknown after a reset of B.
* ``waiting for ack`` ends with the ACK write (stage 2), so a queue pick
  started in cycle c + 1 sees the bits written in cycle c.
* Writes of one cycle to different fields of an entry merge, and the ACK
  write uses the value of ``next`` before that cycle's allocation.
* An ACK write at the edge that writes the end of the aggregate wins, so
  waiting for ack stays clear, as in the RTL.
* The sequence number space must be a multiple of ``WINDOW``, since entries
  are indexed by the number modulo ``WINDOW``. 4096 is a multiple of 32 and 64.

Findings
--------

The first version of the rules failed in three cases. Each fix below is now
part of the transmit and receive rules. The models in ``model/`` keep each fix
behind a constant, so the failing traces can be produced again by setting it
to false.

**Stale ACK synchronizes a reset transmitter.** A sends subframes 0 and 1 and
takes a core reset. B marks 1 (0 fails its CRC) and answers with SSN 0 and
bitmap 0b10. A, unsynced and not yet past its SYNC, accepts this ACK and
numbers from 0. Its new 0 is delivered and then the old 1, and its new 1 is
dropped as outside the window and acknowledged, so it is lost. Fix: the ACK that answers a SYNC carries a flag (bit 19 of its header), and an
unsynced transmitter accepts no other ACK (``SYNC_ANSWER_FLAG``). Accepting
any ACK after the SYNC has gone out is not enough, because a corrupted SYNC
leaves B's owed ACK for the old frame to arrive after it.

**Fresh receiver answers with its reset head.** A has base 7 and next 0, with
7 sent and acknowledged by bitmap. B takes a core reset, and the first
delimiter it then receives is corrupted. B is still fresh but answers the
frame with SSN 0, and A accepts it, frees 7 and moves base to 0. Subframe 7 is
never delivered. At full size this needs 0 in (base, next] when B resets.
Fix: a fresh receiver leaves a data frame unanswered when none of
its subframes had a valid header (``FRESH_RECEIVER_SILENT``).

**Late ACK frees the picked entry.** The timer expires and queues 0, and in
the cycle in which the queue pick reads its bits, an ACK with SSN 1 arrives.
The ACK write frees 0 in the next cycle, in which the header of 0 is
committed. Fix: no queue pick starts in a cycle with
``rx_ack_valid`` or with an ACK write pending (``PICK_HOLD``).

With these three rules, both models pass. We also checked that the models
catch known faults: setting ``sent`` at allocation instead of at the CRC beat,
dropping the exclusion of the released slot, and writing into a marked entry
each give a counterexample within a few thousand states.

Releases 1.0 and 1.1 have a fault that the first pipeline model could not
reach, because its peer acknowledged only numbers whose CRC beat had gone
out. It is row L2 of the design review. With the subframe in flight and ACKs
at any cycle, the model finds it on the rule of those releases.

**ACK frees a subframe in flight.** Subframe 0 takes next at edge 1. At edge 2
an ACK with SSN 1 passes the range check, because next is already 1. At edge 3
the ACK write frees 0 and moves base to 1, and the CRC beat of 0 sets its
entry at the same edge. The entry now stands for 3 (0 + ``WINDOW``), outside
[base, next) = [1, 1). When the CRC beat, the last of the aggregate, comes at
edge 4 instead, its entry is set the same way and waiting for ack starts. The
timer then expires at edge 5 and queues the entry, and at edge 7 the queue
pick commits a retransmission of 3 with nothing outstanding. A later ACK with
SSN 1 and bit 2 clear queues the entry as well. Fix (release 1.2): the CRC
beat sets the entry only while its index lies inside the window, and an ACK
write at the same edge clears it (``SENT_IN_WINDOW``). The index check
without that clear still fails at edge 3.

At full size the bench can build the case from subframe 208 with base and
next at 208, an ACK with SSN 209 and bitmap 0 whose ``phy_rx_end`` beat is
sampled at edge p, and the PHY accepting the CRC beat of 208, the last of its
aggregate, at edge a. The first host beat must come at p + 1 or earlier, so
that the range check counts it, and a must be p + 4 or later:

==========  ============================================  =====  =====  ========
edge        event                                         base   next   entry 16
==========  ============================================  =====  =====  ========
h ≤ p + 1   host's first beat of 208 accepted             208    208    empty
h + 1       ``tx_new_issue`` takes next                   208    209    empty
p + 2       ACK captured (``rx_ack_valid``)               208    209    empty
p + 3       range check passes, ``ack_apply`` set         208    209    empty
p + 4       ACK write frees 208                           209    209    empty
a + 1       ``ev_tx_subframe`` and ``tx_data_end``        209    209    sent
x + 1       timer expiry, about ACK_TIMEOUT later         209    209    queued
later       DATA header with number 272 and base 209,
            retry flag set
==========  ============================================  =====  =====  ========

Entry 16 (208 mod 64) then stands for 272. With a = p + 3 the entry is set
the same way, but the ACK write and the aggregate's end meet at one edge and
waiting for ack stays clear, so with next = base the timer does not run. The
entry is then queued by the next ACK that leaves bit 63 clear, as in row L2.
Release 1.2 leaves entry 16 empty, and the expiry counts in TX_TIMEOUTS but
queues nothing.

Results
-------

Runs of this section were made with Rumur 2025.02.02. The first three rows
are ``make model``, and the others are the same files with the constants
changed as shown. The failing runs used one thread, so that they give the same
trace each time, and the others four. The pipeline rows were run again when
the model gained the subframe in flight, and ``make model`` now takes about
35 s with compilation.

=========================================  ===========  ======  ======  =======
model and sizes                            states       time    memory  result
=========================================  ===========  ======  ======  =======
messages, W 2, mod 8, 1 + 1 resets         1,088,684    21 s    61 MB   pass
pipeline, W 3, mod 6                       56,430       17 s    4 MB    pass
pipeline, CRC beat rule of 1.0 and 1.1     120          0 s             fails
messages, 4 slots                          1,817,796    35 s    113 MB  pass
messages, W 3, mod 6, 3 slots              5,598,644    132 s   288 MB  pass
messages, 2 + 1 resets                     10,745,070   217 s   554 MB  pass
messages, 2 + 2 resets                     21,015,066   431 s   1.1 GB  pass
pipeline, W 4, mod 8                       413,160      322 s   28 MB   pass
pipeline, W 2, mod 4, a cover missed       6,424        0 s             fails
messages, without SYNC answer flag         13,278       0 s             fails
messages, without silent fresh receiver    417,947      3 s             fails
pipeline, without pick hold                1,832        0 s             fails
=========================================  ===========  ======  ======  =======

The run with two resets of each end exceeds the five-minute limit, so
``make model`` uses one reset of each end. The pipeline model at ``WINDOW`` =
4 exceeds it as well, mostly in the liveness check.

What the models leave out
-------------------------

* Beats and CRC values. A subframe is written, marked or rejected as a unit,
  and the header check is not modelled, so a corrupted header is never taken
  for a valid one.
* The reverse data direction and the sharing of the medium between data and
  ACKs of both directions. A single direction with ACKs flowing back shows
  every ordering case of the rules, but the hold of ``host_tx_ready`` while
  answering a received frame is not checked.
* More than one reset of each end in the checked run, resets of the register
  domain, ``CONTROL.tx_enable`` and the counters.
* The ack timer's value. Expiry is a free choice wherever the timer counts.
* In the pipeline model, core resets, SYNC and the unsynced state, the SRAM
  bank conflicts of the retry buffer and the length of a subframe (a CRC beat
  may follow its first beat in the next cycle). The ACK's capture is merged
  into its range check, the queue pick reads the bits of its own cycle
  instead of a registered search, and the CRC beat of a retransmission is
  left out because it writes nothing in the window.
* In the pipeline model, the terms of ``tx_new_allowed`` other than the
  window check, waiting for ack and the queue (``ack_busy``,
  ``retx_active``, ``link_hold`` and ``CONTROL.tx_enable``). New numbers can
  therefore issue in cycles in which the RTL issues none. The state inside
  the transmit mux is reduced to an open frame and a first beat held outside
  it, and the bound of two new subframes in flight is taken from the depth
  of the data path, not derived.
