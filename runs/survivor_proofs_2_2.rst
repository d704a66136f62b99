Survivors of release 2.2's mutant check
=======================================

Release 2.2's scoreboard holds a skip target and passes over unmarked
entries while head is below it. Sign-off's mutant check drew 50 mutants on
release 2.2 (``build/signoff/cheddar_mac_2_2``) and two survived. One of
them shows at the block's ports, and the other is proved to change no
output of the transmit mux.

.. list-table::
   :header-rows: 1
   :widths: 8 54 38

   * - Mutant
     - As the sign-off writes it
     - Result
   * - 1 (all)
     - ``rtl/mac_rx_scoreboard.v:98: the value after 'pending <= 1'b0;'
       stuck at 1, in the logic of u_rx_scoreboard.pending``
     - Visible at the host and PHY ports
       (``make show-scoreboard-pending-2.2``). Caught by the case
       ``failed_move`` of ``test=cases``
   * - 94 (control)
     - ``rtl/mac_tx_mux.v:473: u_tx_mux.u_take stuck at 1 in 'u_take &
       u_header', in the logic of u_tx_mux.subframe_retry``
     - Proved equal after reset (``make prove-tx-retry-2.2``)

Both mutants are written as RTL patches in ``formal/`` that also rename the
module, so that both copies can sit in one bench or miter. The benches and
proofs read ``build/release_2_2/source``.

Mutant 1 shows
--------------

In release 2.1 the mutant's ``pending`` was read only at a commit, which
always follows its own header, and ``make prove-scoreboard-pending-2.1``
proved it hidden. Release 2.2 also reads ``pending`` in two terms that stop
the skip: ``own_entry`` (the entry that the pending subframe writes) and
``move_base`` (the base of a pending move once head has reached it). After
a subframe's CRC beat or abort the mutant keeps ``pending`` set, so both
terms go on reading the last header's ``header_accept``, ``pending_index``,
``pending_move`` and ``base_reached`` until the next header arrives.

The skip stops at ``move_base`` in both copies while a move is pending. When
the move's subframe fails its CRC, the original drops the move and the skip
goes on, but the mutant's head stays at the base. For that the base has to
lie between head and the skip target and more than WINDOW below the target,
so the target must already be more than WINDOW ahead of head. Two moves
in quick succession give that, because each adds up to WINDOW. We send:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Frame
     - Subframes (sequence, base)
     - Both copies
   * - 1
     - (0, 0)
     - The fresh receiver adopts head 0, and 0 goes to the host
   * - 2
     - (200, 64), (201, 128), then (50, 50) with a PHY error on its fifth
       beat
     - The first two are refused but move the skip target to 64 and then
       128. The third is a move onto 50, which head reaches while it is
       pending, and it fails its CRC
   * - 3
     - (130, 128), 20 cycles after frame 2
     - Judged at head 70 by the original and at head 50 by the mutant
   * - 4
     - (128, 128), (129, 128)
     - Fill the numbers below 130

The pair bench (``formal/scoreboard_pending_2_2_tb.v``) feeds both framing
and scoreboard pairs the same PHY beats::

    cycle 145: subframe 50 fails its CRC, head 50, mutant's head 50
    cycle 147: head 51, mutant's head 50, skip target 128
    cycle 166: header 130 judged at head 70 and the mutant's head 50
    cycle 199: subframe 130 accepted 1, by the mutant 0, dropped 0, by the mutant 1, 96 and 64 beats written

The mutant's head stays at 50 until header 130 arrives, about 20 cycles later.
Header 130 then lies 80 past the mutant's head, which is outside the window,
so the mutant refuses it, counts it as dropped and writes none of its beats.
The block bench (``formal/scoreboard_pending_2_2_block_tb.v``) sends the
same frames into ``cheddar_mac``, once with release 2.2's RTL and once
with the mutant scoreboard, and looks only at the ports. The ACK after
frame 3 and the host show the difference:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Release 2.2
     - Mutant
   * - ``phy_tx_data``, ACK after frame 3 (SSN 128)
     - Bitmap ``0000000000000004``
     - Bitmap ``0000000000000000``
   * - ``phy_tx_data``, ACK after frame 4 (SSN 129)
     - Bitmap ``0000000000000003``
     - Bitmap ``0000000000000001``
   * - ``host_rx_data``
     - Subframes 0, 128, 129, 130
     - Subframes 0, 128, 129

``make show-scoreboard-pending-2.2`` runs the pair bench, then the block
bench on release 2.2, which must deliver 130, and then on the mutant, which
must fail with ``the host never gets subframe 130``.
``show-scoreboard-pending-2.2-broken`` undoes the mutation under the
mutant's name (``tests/cases/scoreboard_pending_2_2_reverted.patch``), and
the pair bench then fails as it must::

    ERROR: formal/scoreboard_pending_2_2_tb.v:251: the mutant does not show at rx_head

The trace needs a base that goes back, from 128 to 50. We argued that with
bases that never go back, the stale terms cannot stop a skip. A stale
``move_base`` needs a base below the target and at or above head, and a
stale ``own_entry`` needs an accepted number below the target, which only
such a base allows. The specification expects a base at head while the
target lies further on. We did not check whether the testbench's peer model
can send one that far back, so the test may need to build these frames
itself. The RTL is unchanged.

Mutant 94 is hidden
-------------------

The sign-off writes the mutant as a change to ``subframe_retry``, but the
AND gate is the load enable of ``subframe_seq`` too (the mutated netlist,
``build/signoff/cheddar_mac_2_2/mutants/mutated.v``, feeds one gate into
both registers). So the mutant loads both the retry flag and the number
from every beat offered with ``u_header``, taken or not, and our patch
changes the shared ``if``. Release 2.1's sign-off proved the same mutant
equivalent on the same mux RTL. Release 2.2's did not decide it, and we did
not look into why.

The two registers are read only in ``DATA_CRC``, by the CRC beat's tag and
by ``crc_seq``. ``DATA_CRC`` follows the taken last beat of a subframe, and
that beat enters the data path register only behind its own header. The
header then either leaves it taken, so that both copies load the same
fields, or is dropped. An untaken header therefore parts the copies only
until the next header is taken, and no CRC beat lies in between. A header
goes untaken while the skid buffer is full, when a withdrawn start holds
the offer back, or when an ACK inside the open frame drops a
retransmission's header.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Cut
     - Assumptions and lemmas
     - Result
   * - ``mac_tx_mux`` alone, every input free, CRCs free
       (``formal/tx_retry_2_2_miter.sv``)
     - Same power-up state, and the first edge samples ``rst_n`` low.
       Lemmas on the original copy: ``source`` is never 3, the copies
       part only outside ``DATA_CRC``, and in ``DATA`` only while the data
       path register holds a header or is empty with ``source`` at none
     - Proved by k-induction at depth 4, 2 s. Cover reached at step 10

The miter asserts that every register outside the pair is equal and that
every output agrees after the first edge. Without the two lemmas on the pair,
the induction fails at depth 12 from a parted state whose CRC beat waits
behind a full skid buffer.
The cover reaches a CRC beat taken after the copies parted inside a frame.
In its trace a new header waits behind a full skid buffer, the mutant loads
its number a cycle early, and the header is taken in the next cycle.

``prove-tx-retry-2.2-broken`` takes out the first reset and the lemmas,
which hold only after it (``tests/cases/tx_retry_2_2_no_reset.patch``). It
fails at ``tx_sent_seq`` and the register check at step 3::

    summary:   failed assertion tx_retry_2_2_miter._witness_.check_1174 at tx_retry_2_2_miter.sv:263.13-263.56 step 3

The copies power up in ``DATA`` with a header flag left over an empty data
path register. The mutant loads the number from that stale beat, a last
beat follows with no header, and its CRC beat copies the number into
``crc_seq``. After a reset this cannot happen, because the reset sets ``source`` to
none, so a header flag left over an empty register is always followed by a
header.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Target
     - Time (s)
     - Seen
   * - ``show-scoreboard-pending-2.2``
     - 1.2
     - Heads apart for 55 cycles, subframe 130 refused by the mutant, and
       the block without 130 at the host
   * - ``show-scoreboard-pending-2.2-broken``
     - 0.7
     - Bench fails at ``rx_head`` and ``header_accept``
   * - ``prove-tx-retry-2.2``
     - 8.1
     - Successful proof by k-induction, cover at step 10
   * - ``prove-tx-retry-2.2-broken``
     - 5.0
     - Fails at ``tx_sent_seq``, step 3

Each run is single-threaded. The proof targets fail on any status other
than a finished k-induction, with a time-out of 15 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Survivor
     - Before
     - After
   * - ``pending``'s clear stuck at 1
     - Proved hidden in release 2.1
     - Visible in release 2.2 at ``host_rx_data`` and in the ACK bitmap,
       shown by two benches. Caught by ``failed_move``
   * - ``u_take`` stuck at 1 in the pair's load
     - Not decided by the sign-off
     - k-induction, all outputs of the mux equal after the first reset

What failed or went unchecked
-----------------------------

* Mutant 1 is caught by the case ``failed_move`` of ``test=cases``, which
  sends the same kind of frames at numbers the bench reaches (h + 58 under
  base h + 64, h + 59 under base h + 128, h + 60 under base h + 50 failing
  its CRC, then h + 128): the mutant's ACK carries bitmap 0 where the
  specification gives 1. With it, sign-off's mutant check on the final
  bench catches all 30 of the first draw and 19 of 20 of the second, the
  20th being mutant 94.
* Whether a peer that keeps the protocol can send a base that goes back
  more than WINDOW below the target was not checked, nor was the argument
  that bases that never go back hide the mutant.
* The mux proof holds for the RTL and says nothing about a block that runs
  before its first reset. Netlists and scan are left to the flow's checks.
* The CRCs are free functions in the mux proof, so only their equality in
  both copies is used.
* The miter names the mux's registers and state codes (``DATA`` is 6,
  ``DATA_CRC`` is 7). A change to the mux will make the proof fail until it
  follows.
