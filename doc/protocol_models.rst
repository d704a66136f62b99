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
freely among those the rest of the block can present: the aggregator's
allocation of a new number, the CRC beat of the subframe in flight, the start
of a queue pick at a subframe boundary, the end of the aggregate, an ack timer
expiry and an ``rx_ack_valid`` pulse. The peer is honest, so an ACK's SSN and
bitmap cover only numbers whose CRC beat has gone out. The pipeline stages
are:

=====================  ==========================================  ==========
step                   reads (cycle c)                             writes
=====================  ==========================================  ==========
ACK stage 1            base, next for the range check              c
ACK stage 2            entries, the latched SSN and bitmap         c + 1
queue pick             ``queued`` bits, lowest from base           c
header commit          clears ``queued`` of the picked entry       c + 1
allocation             base, next for the window check             c
CRC beat               sets ``sent`` of a new subframe             c
timer expiry           ``sent``, ``acked``                         c
=====================  ==========================================  ==========

It checks that only sent entries are queued, that an accepted ACK frees only
sent entries, that every committed retransmission header carries a number in
[base, next), and, as liveness, that the queue can always drain. Sizes are
``WINDOW`` = 3 with sequence numbers modulo 6.

Decisions made for the models
-----------------------------

These points are not fixed by the rules and were decided as follows. The RTL
must keep them or the models must be changed with it.

* The ack timer never expires while the peer owes or sends an ACK, because
  the ACK turnaround (10 cycles and 3 beats) is far below the smallest
  timeout of 64 cycles. The pipeline model still allows a late ACK, since the
  PHY delay is not bounded.
* A receiver that owes one ACK and must answer a second frame sends only the
  later snapshot.
* A reset of B cuts any frame on the medium. A frame cut by a reset of A is
  covered by the loss of a whole frame. The reorder buffer is treated as
  unknown after a reset of B.
* ``waiting for ack`` ends with the ACK write (stage 2), so a queue pick
  started in cycle c + 1 sees the bits written in cycle c.
* Writes of one cycle to different fields of an entry merge, and the ACK
  write uses the value of ``next`` before that cycle's allocation.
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

Results
-------

Runs of this section were made with Rumur 2025.02.02. The first two rows are
``make model``, and the others are the same files with the constants changed
as shown. The failing runs used one thread, so that they give the same trace
each time, and the others four.

=========================================  ===========  ======  ======  =======
model and sizes                            states       time    memory  result
=========================================  ===========  ======  ======  =======
messages, W 2, mod 8, 1 + 1 resets         1,088,684    21 s    61 MB   pass
pipeline, W 3, mod 6                       8,946        3 s     3 MB    pass
messages, 4 slots                          1,817,796    35 s    113 MB  pass
messages, W 3, mod 6, 3 slots              5,598,644    132 s   288 MB  pass
messages, 2 + 1 resets                     10,745,070   217 s   554 MB  pass
messages, 2 + 2 resets                     21,015,066   431 s   1.1 GB  pass
pipeline, W 4, mod 8                       48,288       33 s    4 MB    pass
messages, without SYNC answer flag         13,278       0 s             fails
messages, without silent fresh receiver    417,947      3 s             fails
pipeline, without pick hold                307          0 s             fails
=========================================  ===========  ======  ======  =======

The run with two resets of each end exceeds the five-minute limit, so
``make model`` uses one reset of each end.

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
  may follow its header in the next cycle).
