Proof of the release unit's drain term
======================================

``mac_rx_release`` reads the head slot's 32 beats from the reorder buffer
while credits last, and keeps the previous slot as the draining one until
the host has taken its last beat. A new release may start when no drain is
left and the issue of the current one has ended or ends in this cycle::

    assign release_ready = ~drain_active & (~issue_active | last_issue);

A second mutant draw of release 1.2 (seed 2) left the term ``~drain_active``
of that line as its only survivor. The bench cannot catch it, because no
output of the block can see it. ``make prove-release-drain`` proves this
without a bound, and release 1.2 needs no new test for it.

The survivor
------------

The seed of a draw is not a key of the sign-off's configuration. It comes
only from the command line (``--seed``), and a run without it makes the
sign-off's own draw. We drew seed 2 on release 1.2's copy, which is
``build/eco/source`` from ``make eco-source`` with ``eco/1.2/rtl.patch``
applied on top, with ``signoff run signoff/cheddar_mac_eco.toml --only
mutants --seed 2 -j 4`` (85 s). The bench is release 1.1's. All 30 mutants
over all modules and 19 of the 20 in control logic were caught, and one
survived::

    106,control,survived,,"...rtl/mac_rx_release.v:48: '~drain_active' stuck at 1,
      in the logic of u_rx_release.release_ready"

The sign-off's own proof of mutant 106 works on the whole block and stopped
at its limit of frames::

    No output failed in 7 frames.  Time =     0.14 sec
    Reached limit on the number of timeframes (8).

Why no output can see it
------------------------

A drain is active from the start of a release until the host takes the last
beat of the release before it. Every read of the new release waits behind
that beat, in the three-cycle read pipeline, the return buffer or the output
register, and that beat and each of those reads hold one of the five
credits. So while the drain lasts, the new release has issued at most four
reads, and the term could only matter at its 32nd. It would take 33 credits
for the term to change ``release_ready``. The unit uses ``release_ready``
for no state of its own, so nothing else in it changes either.

The proof
---------

The cut (``formal/release_cut.v``) holds the release unit with the RTL of its
two neighbours as the block connects them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - In the cut
   * - ``mac_rx_release``
     - Whole. A second copy with the mutant
       (``formal/release_drain_mutant.patch``, renamed
       ``mac_rx_release_mutant``) gets the same inputs
   * - ``mac_rx_scoreboard``
     - Whole, with its header and subframe inputs free. It starts a release
       only with ``release_ready`` and gives the head slot
   * - ``mac_reorder_buffer``
     - Whole, with its write port free. It grants a read only with
       ``read_valid`` and returns the beat three cycles later
   * - SRAM macros
     - Contents abstracted (``formal/sram_free.v``). The unit's
       ``read_data`` is a free input in every cycle, so the reorder buffer's
       data path is out of the cut
   * - Clock gates
     - The kit cell's function, a latch open while the clock is low and an
       AND (``formal/clock_gate_cell.v``)
   * - Rest of the block
     - Out. It sees the unit through the outputs below, and drives the
       neighbours' inputs, which are left free

The neighbours are driven by the original copy. Up to the first cycle in
which an output differs, both copies see the same inputs in the block as
here, and the block has no combinational loop, so the first difference in
the block would show as one here. The miter
(``formal/release_drain_miter.sv``) asserts in every cycle from the first
reset that the two copies agree on ``release_ready``, ``release_active``,
``release_slot``, ``drain_active``, ``drain_slot``, ``read_valid``,
``read_slot``, ``read_beat``, ``host_rx_valid``, ``host_rx_data`` and
``host_rx_last``.

It makes two assumptions, and nothing else is assumed:

* Both copies of the unit power up in the same state, every register and
  clock-gate latch, whatever that state is.
* Outputs count from the first clock edge with ``rst_n`` low. The clock,
  ``rst_n``, ``scan_en`` and every free input may change at any step of the
  proof, so any sequence of clock edges is covered.

k-induction needs the invariant spelled out, so the miter also asserts
lemmas, which are proved in the same run. The registers of the two copies
are equal. On the original copy, the credits and the beats held in the
pipeline, the return buffer and the output register add up to five,
``host_rx_last`` is set exactly when the output register holds a beat and
``output_beat`` has wrapped, and the buffer is empty while the output
register is. The state of the releases is one of four, with its beats
counted: idle, one release issuing, one release issued and draining, or a
drain with the next release issuing. The last lemma is the fact that the
term relies on, that a release has issued at most four reads while a drain
lasts.

Result
------

SymbiYosys with Yices, k-induction at a depth of 16 steps (a clock cycle
takes two), proved every assertion in 10 s::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

A proof over a cut that never drains would hold for nothing, so the target
also runs two covers, in 70 s. A drain is reached at step 71, and a drain
with four reads of the next release issued at step 79. In that run the host
holds the drain's last beat in the output register while the next release
issues four reads, and no credit is left::

    summary:   reached cover statement ... release_drain_miter.sv:214.13-214.34 step 71
    summary:   reached cover statement ... release_drain_miter.sv:215.13-215.53 step 79

The target fails on any other status of the solver, such as a failed
induction step, which ends as UNKNOWN, or a time-out (15 minutes). Taking
the two-release state out of the lemmas, for example, ends as UNKNOWN and
the target fails. With seven credits in both copies and the lemmas changed
to match, the proof still holds, with at most six reads ahead.

ABC's PDR on the miter, without the lemmas on the credits, was stopped by
the time-out after 15 minutes with 10 of its 12 assertions proved. The
team's equivalence checker gave no answer on the same cut. It found no
relation between the registers that excludes the unreachable state with
``drain_active`` at 1 and ``issue_active`` at 0 (exit 2,
*Team tools*). SymbiYosys stands in for it at this step.

Negative case
-------------

``make prove-release-drain-broken`` runs the same proof on the mutant with
the term ``~issue_active`` held at 1 as well
(``tests/cases/release_ready_issue_stuck.patch``). That mutant lets a
release start while the current one still issues, which any release shows.
The target passes only when the proof fails at the ``release_ready``
assertion with a trace. It failed in 4 s at step 7, after a reset and one
release start::

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion ... release_drain_miter.sv:202.13-202.60 step 7
    DONE (FAIL, rc=2)

Both targets run in ``make ci`` (about 80 s together).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Mutants of seed 2 caught by the bench
     - 49 of 50, survivor 106
     - Unchanged, since the bench is unchanged
   * - Proof of survivor 106
     - Sign-off's, undecided at 8 frames; bounded check of the unit, no
       counterexample in 73 cycles
     - k-induction on the cut, all outputs equal from the first reset (10 s)
   * - Drain with the next release issuing
     - Argued
     - Reached by a cover, at most four reads ahead by proof

What failed or went unchecked
-----------------------------

* The proof holds for the RTL. Netlists, scan and the clock gates' timing
  are left to the equivalence and timing checks of the flow.
* The read data and the SRAM contents are free, so the proof says nothing
  about which data a release returns, only that both copies return the
  same.
* Inputs from the rest of the block are free, which allows more than the
  block does. The proof would still hold with them constrained.
* Before the first reset the copies can differ at ``release_ready``, as the
  unit's state is then arbitrary.
* The lemmas name the unit's registers and its five credits and 32 beats.
  A change to the unit will make the proof fail until they follow it.
* The sign-off still counts mutant 106 as a survivor when it draws seed 2,
  because it cannot read this proof. The survivors of seeds 1, 3 and 4 are
  in *Proofs of the survivors of seeds 1, 3 and 4*.
