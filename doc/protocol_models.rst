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
(fresh, head, the skip target, scoreboard, reorder slots, the subframe whose
header has been judged and whose CRC beat is pending, the release in progress
with its slot, and an owed ACK). ACK and SYNC frames use the same medium,
which carries one frame at a time because the link is half duplex.

Every rule of the transmit and receive sides is modelled as the specification
states it, at subframe granularity. A may build an aggregate from queued
retransmissions and new subframes, and the host of A may stop offering
subframes at any time. Each subframe carries A's base at the moment it is
appended, so the first subframe of a frame keeps its base when an ACK comes
before the frame starts, and later subframes carry the new base. ``sent`` is
set when the frame closes, and only for numbers still in [base, next). The
medium may lose a whole frame. Each subframe of a received data frame may
have a bad header, in which case it is skipped, or a valid one, which is
judged at once. Its CRC beat then passes or fails in a later step, and
releases and skips may happen in between. The ack timer may expire in any
state in which it counts. The host of B may stall a release for any number
of steps, and a release may start at any step once its entry is marked.
Either end may take a core reset at any point, which closes an open
aggregate after its last complete subframe, as the close beat does.

A stale ACK (one that passes both CRCs but belongs to no exchange in
progress) can reach A up to ``STALE_ACKS`` times, with any SSN and bitmap and
the sync-answer flag clear. It comes while the medium is idle, or while A's
frame holds one new subframe whose start is still waiting, and A applies it
as any ACK. Only SSNs that pass A's range check are tried, since A ignores
the others. The file has ``STALE_ACKS`` = 0, and ``make model`` runs a copy
with one.

The receive rules are those of release 2.2 while ``RESYNC_KEEPS_MARKS`` is
true. A header whose base lies outside [E − ``WINDOW``, E] moves the window.
If the base lies from head up to E + ``WINDOW`` (base − head at most
E − head + ``WINDOW``), the base becomes the skip target and every mark is
kept. Otherwise the scoreboard is cleared and head becomes the base. The
move is dropped if head has reached the base by the CRC beat. A subframe is
written only inside the windows of both head and E that the move would give.
While head is below the skip target, an unmarked entry at head is passed
over, one entry per step, but not the entry that the pending subframe will
write, and none once head has reached the base of a pending move. A SYNC and a reset of B end the skip. The ACK carries SSN = E, and its
bitmap has bits only for entries from E below head + ``WINDOW``. With
``RESYNC_KEEPS_MARKS`` false, every resync clears the scoreboard, as in
releases 1.0 to 2.1. A release may start while a move is pending in both
cases, as from release 2.1.

The data of a subframe is abstracted to the pair (session of A, sequence
number). A reorder slot holds such a pair or a corrupted value, and the host
of B reads the slot at the start and at the end of a release. A slot being
written holds a corrupted value until the subframe's CRC beat passes.

A number is called skippable when a stale ACK has freed it at A and B has
not marked it since A issued it (or since B's last core reset, if that came
later). A stale ACK can make A free numbers that B never had, and B must then
pass over them. These checks are made:

===========  ==============================================================
property     check
===========  ==============================================================
ownership    no write goes into a slot whose data is marked or being
             released
data         the host receives a good value, both reads of a release agree,
             and the value belongs to the number being delivered
order        within a session of B, numbers are delivered in sequence with
             no repeat, and data of an older session of A never follows
             data of a newer one. A gap is allowed only if every number in
             it is skippable and it spans less than half the number space.
loss         within a session of A, no number is skipped, except the
             subframe whose release a reset of B cut short and skippable
             numbers
taken        a number that B has marked stays marked, within the window of
             head, until its release starts, unless B takes a core reset or
             a SYNC first. With the data checks, every marked number is
             therefore delivered.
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
  passes them and sends them again, unless a stale ACK frees them first.

With stale ACKs, cover statements make the run fail unless B reaches each of
these cases: a skip forward with a marked head entry waiting behind a
release (design review N4 under the rule of release 2.2), a skip forward
with an unmarked entry at head, a pending move whose base head has reached,
and an owed ACK whose SSN lies above head.

Sizes are ``WINDOW`` = 2, sequence numbers modulo 8 (so the window wraps),
two reorder slots (one per entry, as at ``WINDOW`` = 64) and one core reset of
each end. The run with a stale ACK in ``make model`` leaves out the reset of
A, because with it the liveness check alone takes about three minutes. Two
stale ACKs go beyond the bound of the rule of release 2.2 (see
"Findings").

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
* The message model has one release in progress and no draining slot, and a
  release may start at any step after its entry is marked. A release held
  behind the host's stall is thus one that has not started yet.
* A skip forward ends in the step in which head reaches the target, and the
  base of a pending move counts as reached from that step. The RTL takes
  one more cycle to clear the skip, in which E is the target and equals
  head.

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

Releases 1.0 to 2.1 have a fault in receive rule 4b that the message model
could not reach before it had stale ACKs. It is row N4 of the design review.
The model used to give every subframe of a frame the frame's base, had no
ACK from outside the exchange, and checked only for loss within a session of
A, which a stale ACK breaks on its own. With a base per subframe, stale ACKs
and the taken check, the model finds the fault in 12 steps on the rule of
those releases.

**Resync clears a marked head entry.** A is synced at 0 and takes the host's
first beat of 0, and the start of the frame waits. A stale ACK with SSN 1
frees 0, so A appends 1 with base 1, and the frame carries 0 with base 0 and
1 with base 1. B marks 0 and does not start its release yet. In the RTL
this takes a release still in progress, which the host holds up with
``host_rx_ready`` low, as in row N4. The base of 1 lies outside [head − 2, head] = [6, 0],
so at the CRC beat of 1 the resync clears the scoreboard and moves head to 1.
B never delivers 0, and A has freed it. Fix (release 2.2): a resync to a
base from head up to ``WINDOW`` past E keeps the marks and skips forward to
the base (``RESYNC_KEEPS_MARKS``). B then releases 0, head reaches the target 1, and
the skip ends.

``make model`` builds a copy with ``RESYNC_KEEPS_MARKS`` false and one stale
ACK and requires it to fail on the taken check, as it does for row L2.

The rule of release 2.2 passes every run below with one stale ACK, and it
has one limit. A skip starts only for a base up to ``WINDOW`` past E, since
the peer numbers subframes only below its base + ``WINDOW`` and takes an SSN
only up to its next number. Two stale ACKs in a row, with the frames between
them lost, can bring A's base further than that while a number is marked
and head waits. B then takes the base for a false one, clears the
scoreboard and loses the marked number, and the taken check fails, modulo 8
and modulo 16 alike. A bound further out would let a false base make B pass
over numbers that A still holds (design review N7), which the model cannot
show, because it has no corrupted header. The specification lists the
limit.

Three parts of the rule never act in the model. Removing the E window of
rule 4c, the exclusion of the entry that the pending subframe will write, or
the exclusion of the base of a pending move leaves the state count of the
stale run unchanged. A peer sends no number below its base except the first
subframe of a frame, and that subframe's number is at least every base that
B has seen before it, so no subframe judged during a skip has a number below
the skip target. These parts guard timing that the model leaves out.

The new checks were also seen to fail on faulty rules, each in the stale
run with one thread. A pass-over that ignores marks fails the taken check
in 13 steps. A skip that does not stop at the target passes over 2, which A
still holds, and fails the loss check in 22 steps (and the order check on a
longer path). Without the silent fresh receiver, the loss check still fails,
although it now allows skippable numbers.

Results
-------

Runs of this section were made with Rumur 2025.02.02, and memory is the
largest resident set of the verifier. The first five rows are ``make
model``, which takes about 2.5 minutes with compilation, and the others are
the same files with the constants changed as shown. The failing runs used
one thread, so that they give the same trace each time, and the others four.
Rows marked "no liveness" were run without the liveness property, because
its check takes more than five minutes there. The pipeline rows below the
first five date from the last change of the pipeline model, and every
message row was run on the present model.

======================================================  ==========  =====  ======  ======
model and sizes                                         states      time   memory  result
======================================================  ==========  =====  ======  ======
messages, W 2, mod 8, 1 + 1 resets                      1,293,632   38 s   79 MB   pass
pipeline, W 3, mod 6                                    56,430      20 s   4 MB    pass
pipeline, CRC beat rule of 1.0 and 1.1                  120         0 s            fails
messages, 1 stale ACK, 0 + 1 resets                     2,519,956   74 s   153 MB  pass
the same, resync rule of 1.0 to 2.1                     1,165       0 s            fails
messages, 4 slots                                       2,199,430   70 s   138 MB  pass
messages, W 3, mod 6, 3 slots                           6,670,460   282 s  502 MB  pass
messages, 2 + 1 resets, no liveness                     12,902,840  50 s   851 MB  pass
messages, 2 + 2 resets, no liveness                     25,171,662  104 s  1.7 GB  pass
messages, 1 stale ACK, 1 + 0 resets                     5,489,534   188 s  326 MB  pass
messages, 1 stale ACK, 1 + 1 resets, no liveness        33,618,284  143 s  1.7 GB  pass
messages, 2 stale ACKs, mod 16, no resets, no liveness  32,040      0 s            fails
messages, 2 stale ACKs, mod 8, no resets                21,682      0 s            fails
pipeline, W 4, mod 8                                    413,160     322 s  28 MB   pass
pipeline, W 2, mod 4, a cover missed                    6,424       0 s            fails
messages, without SYNC answer flag                      15,985      0 s            fails
messages, without silent fresh receiver                 497,688     7 s            fails
pipeline, without pick hold                             1,832       0 s            fails
======================================================  ==========  =====  ======  ======

Both runs with two stale ACKs fail on the taken check, the limit described
under "Findings". With one reset of A and none of B, the stale run reaches a
SYNC during a skip, and with one reset of B it reaches a reset during a
skip. The message run with 2 + 1 resets explores all its states in 52 s but
does not finish the liveness check within five minutes. The pipeline model
at ``WINDOW`` = 4 exceeds that limit as well, mostly in the liveness check.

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
* The cycle timing of the receive side. The skip passes over one entry per
  step, but a step is not a cycle, so the model cannot show that a skip
  keeps pace with the subframes or how long the ACKs carry the target as
  SSN. The draining slot of rule 5, the merging of owed ACKs (rule 6) and
  the cycles in which the RTL holds the skip (the cycle that judges a header
  and the SYNC's clear) are left out.
* The clearing branch of rule 4b. With one stale ACK, A's base never falls
  behind E − ``WINDOW`` within a session, so only the wrap described in
  "Findings" reaches that branch.
* Stale ACKs with the sync-answer flag set, and ACKs inside our own open
  frame. A stale ACK also never meets an unsynced transmitter, which
  ignores it.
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
