Proofs of the survivors of seeds 1, 3 and 4
===========================================

Four more mutant draws on release 1.2's RTL left survivors that the bench
cannot catch. The seed-2 survivor ``~drain_active`` is proved in *Proof of
the release unit's drain term*. This record covers the four others that were
argued to change nothing. Three are now proved without a bound, and one
turned out to be visible at an output of its unit.

The draws
---------

Each draw ran on ``build/eco_1_2/source`` from ``make eco-source-1.2``, with
``signoff run signoff/cheddar_mac_eco_1_2.toml --only mutants --seed N -j 3``
(seed 1 in 112 s, seed 3 in 97 s, seed 4 in 59 s). The four mutants are
written by the sign-off as follows:

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 30

   * - Seed
     - Mutant
     - As the sign-off writes it
     - Result
   * - 1
     - 21
     - ``mac_rx_scoreboard.v:48: u_rx_scoreboard.offset[5] stuck at 1
       (Yosys's $sub, pin Y, bit 5 of 12)``
     - Proved equal (``make prove-scoreboard-offset``), and the
       equivalence checker agrees
   * - 1
     - 102
     - ``mac_rx_release.v:95: u_rx_release.release_start inverted as the
       condition of 'if (release_start) begin', in the logic of
       u_rx_release.drain_slot``
     - Visible at ``drain_slot`` during a drain, and at the scoreboard's
       ``header_accept`` (``make show-release-slot``)
   * - 3
     - 109
     - ``mac_tx_mux.v:484: 'u_take & held_owed' stuck at 1 as the condition
       of 'held_owed <= 1'b0;', in the logic of u_tx_mux.held_owed``
     - Proved equal after reset (``make prove-tx-held``), and the
       equivalence checker agrees
   * - 4
     - 4
     - ``mac_rx_deaggregator.v:324: u_ack_generator.rst_n stuck at 1 in
       'if (!rst_n) begin', in the logic of u_rx_deaggregator.answer``
     - Proved equal under two-cycle core resets (``make prove-rx-answer``)

For mutant 4 the sign-off gives the core reset net the name it has in
``u_ack_generator``, but the line and the register are the framing unit's.
The mutant is the reset of ``answer`` in ``mac_rx_deaggregator``, which then
loads ``data_answered | sync_frame`` at every edge. The four units are the same in ``rtl/`` and in
release 1.2's copy, so the proofs read ``rtl/``.

Each mutant is written as an RTL patch in ``formal/`` that also renames the
module, so that both copies can sit in one miter.

How the proofs are built
------------------------

Every proof follows the drain proof. A miter holds the original unit and the
mutated copy, both driven by the same inputs. It asserts that every register
of the two copies is equal (``answer`` apart for mutant 4) and that every
output agrees, and SymbiYosys proves it with Yices by k-induction. Both
copies power up in the same state, whatever that state is.

With the CRC blocks (``mac_crc32_d64``, ``mac_crc8_d56``) in the mux, Yices
did not finish the second step in 15 minutes. We replace them with
``formal/crc_free.v``, whose outputs can take any value in every cycle, and
the miter assumes only that the two copies' instances give the same output
for the same input. That is true of
any function, so the proof holds for the real CRC too.

The proofs
----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Mutant
     - Cut
     - Assumptions
     - Result
   * - ``offset[5]``
     - ``mac_rx_scoreboard`` alone, every input free, its clock gate as the
       kit cell's function
     - Same power-up state
     - Proved at depth 4, under 1 s
   * - ``held_owed``
     - ``mac_tx_mux`` alone, every input free, CRCs free
     - Same power-up state, and the first clock edge samples ``rst_n`` low
     - Proved at depth 4, 1 s. Cover at step 8
   * - ``answer``
     - ``mac_rx_deaggregator`` alone, every input free, CRCs free, its clock
       gate as the kit cell's function
     - Same power-up state, and every core reset lasts at least two edges
       of ``clk``, as the specification's minimum length requires
     - Proved at depth 8 (4 cycles), 2 s. Cover at step 1

``offset[5]``. Only ``in_window`` reads ``offset``, as ``{20'd0, offset} <
64``, which depends on bits 11 to 6 alone. Setting bit 5 cannot change it,
so the two copies take the same next state from any state, and the proof
needs no lemma and no reset.

``held_owed``. The flag is set only when a parked start goes into the output
stage, and a start is offered only while the output register and the skid
buffer are empty. At the next edge the skid buffer is therefore still empty,
nothing can be withdrawn, and the frame is in its body (``DATA`` or
``SYNC_BODY``), where a beat is always offered. The held beat is taken at
that edge, so the original clears the flag where the mutant does. The miter
asserts this on the original copy as a lemma, and it is proved with the
outputs. The proof needs the first edge in reset. Without it the copies
part at step 1 when they power up with ``held_owed`` set and no beat
offered, and registers without reset (``crc_seq`` behind ``tx_sent_seq``,
for one) could carry the difference past the first reset. The equivalence
checker makes the same assumption when it starts from a reset.

``answer``. After the first edge of a reset the mutant's ``answer`` can hold
a stale 1, but ``reset_hold`` is then 1, so ``link_hold`` is 1 in both
copies, and ``ack_request`` is cleared. The second edge loads ``answer``
from ``data_answered | sync_frame``, which are 0 because the first edge
cleared ``in_valid``. The miter counts the edges of each reset and assumes
``rst_n`` low at the second, and asserts that after a reset edge
``in_valid`` is 0, ``reset_hold`` is 1 and ``ack_request`` is 0. Every output
agrees in every cycle, during resets too. A cover reaches the two copies'
``answer`` differing after the first edge, so the case that the assumption
covers does occur.

Each target fails on any status other than a finished k-induction, with a
time-out of 15 minutes. The mux and framing targets also fail when their
cover is not reached. The mux proof counts clock cycles as steps, and the
other two take two steps a cycle, because their clock gates need both
edges.

The negative cases
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Change (``tests/cases/``)
     - Seen
   * - ``prove-scoreboard-offset-broken``
     - ``scoreboard_offset_bit6.patch``: bit 6 stuck at 1 as well, which
       shuts the window
     - Fails at ``header_accept``, step 1
   * - ``prove-tx-held-broken``
     - ``tx_held_never_owed.patch``: the held beat is never owed
     - Fails with a trace at step 8, where the copies' registers part
   * - ``prove-rx-answer-broken``
     - ``rx_answer_one_cycle_reset.patch``: the miter without the two-cycle
       reset
     - Fails at ``ack_request`` and ``link_hold``, step 3

The last case shows that the two-cycle minimum is what keeps mutant 4 hidden.
A reset of one edge leaves the stale ``answer`` to raise ``ack_request`` in
the first cycle after the reset.

All six targets run in ``make ci``. With the two targets of mutant 102 below
and the drain proof, the proof step takes about 100 s.

The equivalence checker
-----------------------

``tools/survivor_equiv.sh`` asks the team's equivalence checker the same
question for each unit. It proves ``offset[5]`` and ``held_owed`` equivalent
after one reset tick, and finds ``answer`` not equivalent at
``ack_request``. The job holds only the first reset to two ticks, and a
later reset of one edge shows the stale value. It cannot hold every reset
to two cycles, so SymbiYosys proves mutant 4 (*Team tools*).

Mutant 102 is visible
---------------------

``drain_slot`` should keep the previous release's slot while the drain lasts.
The mutant loads it at every edge without a release start, and skips the
load at the start. So at the start edge both copies take the old slot, and
one cycle later the mutant's ``drain_slot`` follows ``release_slot`` to the
new one. From then on, for as long as the host holds the drain's last beat,
``drain_slot`` differs at the unit's output. The scoreboard reads it in
``slot_busy``, so the draining slot is no longer excluded from a new header.
A header whose sequence number falls on that slot is in the window at offset
62 from the head (for example head 2, draining slot 0, sequence 64), and its
mark was cleared when its release started. The original refuses it and the
mutant accepts it.

This does not rest on the drain exclusion of ``release_ready``. The read
data are safe either way, because the draining slot has issued all its
reads before the next release starts, but ``header_accept`` differs, and
with it the marks, the ACK bitmap and the count of dropped subframes.

``make show-release-slot`` runs a bench (``formal/release_slot_tb.v``) on the
release cut and on its copy with the mutant, both fed the same inputs. Every
input not named below is held at 0, with ``header_base`` 0 throughout:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Step
     - Inputs
     - Both cuts
   * - 1
     - ``rst_n`` low for two cycles, ``host_rx_ready`` 1
     - Reset
   * - 2
     - ``header_valid`` with ``header_seq`` 0, then ``subframe_done`` and
       ``subframe_pass`` in the next cycle
     - The fresh head takes 0, slot 0 is marked and its release starts
   * - 3
     - The same with ``header_seq`` 1
     - Slot 1 is marked
   * - 4
     - ``host_rx_ready`` held at 1 until the cycle after slot 1's release
       starts (32 cycles after slot 0's), then 0
     - Slot 0 drains. One cycle later the mutant's ``drain_slot`` is 1
   * - 5
     - In the next cycle, ``header_valid`` with ``header_seq`` 64
     - ``header_accept`` is 0 in the original and 1 in the mutant

The bench prints::

    cycle 39: drain_active 1, drain_slot 0, mutant's drain_slot 1
    cycle 40: header 64 accepted 0, by the mutant 1

It fails unless the mutant shows at ``header_accept``.
``show-release-slot-broken`` undoes the mutation under the mutant's name
(``tests/cases/release_slot_reverted.patch``), and the bench then fails as
it must. A bounded check of the same cut from reset did not get past 16
steps in a minute and a half (the drain needs about 90), so the bench stands
in for it.

At the block the header comes from the framing unit, and the difference
would go on to the marks, the ACK bitmap and the count of dropped subframes.
We did not build the PHY frames for it, so the block-level stimulus is
not checked. The testbench is unchanged. A test that sends a header onto
the draining slot while the host stalls would catch the mutant there.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Survivor
     - Before
     - After
   * - ``offset[5]`` stuck at 1 (seed 1)
     - Argued
     - k-induction, all outputs equal in every cycle (under 1 s)
   * - ``drain_slot`` (seed 1)
     - Argued to rest on the drain exclusion
     - Visible at ``header_accept``, shown by a bench on the cut
   * - ``held_owed``'s clear (seed 3)
     - Argued
     - k-induction, all outputs equal after the first reset (1 s)
   * - ``answer`` without reset (seed 4)
     - Argued
     - k-induction, all outputs equal for resets of two cycles or more (2 s)
   * - Proof step of ``make ci``
     - About 80 s
     - About 100 s

What failed or went unchecked
-----------------------------

* The proofs hold for the RTL. Netlists, scan and the clock gates' timing
  are left to the flow's equivalence and timing checks.
* The cuts leave every input free, which allows more than the block does.
  The proofs would still hold with the inputs constrained.
* The CRCs are free functions in the mux and framing proofs. The CRC values
  themselves are not checked, only that both copies compute them alike.
* The mux proof assumes that the first edge samples ``rst_n`` low, which the
  drain proof does not need. It says nothing about a block that runs before
  its first reset.
* The lemmas name the units' registers and state codes (``DATA`` is 6,
  ``SYNC_BODY`` is 4). A change to the units will make the proofs fail until
  they follow it.
* The sign-off still counts these mutants as survivors when it draws their
  seeds, because it cannot read the proofs.
