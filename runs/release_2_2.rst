Release 2.2
===========

Release 2.2 mends design review N4 by changing receive rule 4b, and is
built by release 2.1's one-pass flow into release 1.4's outline and pins
(*Cheddar-MAC specification*, section "Release 2.2"). ``make final-2.2``
builds it in ``build/release_2_2/root``. This record covers the rule and
its model, the tests, the review and the layouts that led to the release.

The rule and the model
----------------------

The fault needs a peer that has freed a number the receiver holds marked
but has not released: a stale ACK frees H while H's first host beat is
taken, the frame then carries H under base H and H + 1 under base H + 1,
and the host holds back the release before H. Rule 4b cleared every mark
at the resync of H + 1. The message model reached none of this, because it
gave a frame one base, had no ACK from outside the exchange, and checked
loss only within a session of the transmitter, which a stale ACK breaks on
its own. It now has a base for each subframe, up to one stale ACK, the
header judged apart from its CRC beat, and the taken check, and on the old
rule it fails in 12 steps (*Protocol models*, "Findings")::

    invariant "a marked number is kept until its release starts" failed
    1165 states, 2357 rules fired in 0s.

The new rule keeps the marks on a resync to a base ahead of head and skips
forward to it, releasing the marked entries and passing over the others.
Its first form took any base up to 2,047 ahead of head. The review showed
that a false base (a corrupted header that passes both CRCs) then makes the
receiver pass over a number the peer still holds, and the peer's own base,
behind head once it comes, moves head back (design review N7)::

    2.2:   host got 100 102 103 104 101 102 103 104
    2.1:   host got 100 101 102 103 104

The peer numbers below its base + WINDOW and takes an SSN only up to its
next number, so after one stale ACK its base lies at most WINDOW past the
effective head. The rule now skips only that far and clears beyond, as
before. With the bound, ``make model`` passes with one stale ACK (2,519,956
states, 76 s), and two stale ACKs in a row fail the taken check, modulo 8
and 16: a listed limit, since a bound further out brings back N7.

The bench's engineer then found that a release could carry head past the
base of a pending move and the skip went on over numbers that the pending
base says the peer still holds. The skip now stops there until that
subframe's CRC beat (``move_base`` with ``base_reached``), in the model as
in the RTL, and ``base_at_judge`` checks it.

Tests
-----

The bench patch ``eco/2.2/bench.patch`` was written apart from the RTL,
from the specification's rules. The reference model and the predictor
follow the skip, accepting as a range only what the specification leaves
open (write decisions near a pass-over, RX_STATUS during a skip, the ACK
bits at the mask's limit, the SSN answering a SYNC that comes during a
skip). Eleven cases joined ``test=cases``, still twelve runs, and the cases
run takes 59,992 cycles against its watchdog of 150,000. ``held_release``
is the issue's input, four rounds; alone on the RTL of every earlier
release it fails first with its own message (``make check-2.2-repairs``)::

    BENCH FAIL: cycle 447: held release: host_rx offers subframe 2 after 0, expected 1

and the check fails when release 2.1's RTL stands in for release 2.2's::

    BENCH FAIL: cycle 37203: held release: host_rx offers subframe 215 after 213, expected 214
    release 2.2 does not pass the cases run

Hand mutants of the new logic (22, among them the ACK mask off by one, the
judgement against head instead of the effective head, the skip in the
judging cycle, the own-entry and pending-base stops, the reach bound made
strict) were all killed by ``test=cases`` but one, dropping
``skipping & at_target`` from the window's clock-gate enable. It leaves
``skipping`` set while head equals the target, a state in which the
effective head, the gap, the judgement and the write window are the same
and the next update clears it, so it is argued to change no output; that
was not proved. Sign-off's mutant check drew 50 and left
four survivors at first. Two got cases (``ack_every_gap``: the ACK during a
skip at every gap from 1 to 63, killing a flipped constant of the mask at
each index from 8 to 15; ``past_head_window``: a subframe beyond head's
window during a skip, refused and counted). The third, ``pending`` never
cleared, proved hidden in release 2.1, now shows at the ports after a
moving subframe with a base gone back fails its CRC (``make
show-scoreboard-pending-2.2``), and ``failed_move`` catches it. The fourth,
``mac_tx_mux`` loading the subframe's number and retry flag from a header
not yet taken, is proved to change no output (``make prove-tx-retry-2.2``,
run record *Survivors of release 2.2's mutant check*). On the final bench
the check catches all 30 of the first draw and 19 of 20 of the second.

Layouts
-------

Release 2.2 is a one-pass build, as release 2.1 is, not an ECO: the skip
adds 21 flops and changes the scoreboard's update, and the flow builds a
whole database in about fifteen minutes with its fill. No ECO script or
patch was made for it.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 20 16

   * - Run
     - Change
     - Setup, flow (ns)
     - Setup and hold, sign-off (ns)
     - Sign-off
   * - R8
     - The first form: any base up to 2,047 ahead of head skips
     - +0.285
     - +0.378, +0.019
     - X19: every layout check passes; the bench fails three runs, whose
       predictor was still release 2.1's
   * - R9
     - Review finding N7: a skip only up to WINDOW past the effective head
     - +0.368
     - +0.458, +0.060
     - X20, stopped before DRC once the bench found the open end of the
       skip; release 2.1's bench passed all twelve runs
   * - R10
     - The skip stops once head has reached a pending move's base
     - +0.209
     - –
     - –
   * - R11
     - A new patched copy (the bench's follow-up and the protocol model);
       the RTL is R10's, and R11 equals R10 byte for byte but for the
       SPEFs' dates
     - +0.209
     - +0.298, +0.047
     - X21, SIGNOFF PASS, record written

Synthesis gives 20,610 cells and 3,546 registers (release 2.1: 19,965 and
3,525); the skip target, its flag and the ACK's limit add 21 flops. Each
change of the RTL moves the layout by a few hundred cells, and the flow's
slack with it by up to 0.16 ns, with no change of settings.

The whole sign-off X21 of R11 (``signoff run signoff/cheddar_mac_2_2.toml
--record``, 37.6 min on eight threads)::

    figures: ... synth_cells=20610 ... power_mw=35.049 period_ns=8 setup_slack_ns=0.29797
      hold_slack_ns=0.047084 ...
    SIGNOFF PASS cheddar_mac_2_2: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path runs from ``u_ack_generator.phase[1]`` to
``u_tx_mux.crc_state[20]`` (func, slow), and the worst hold is an input,
``host_tx_data[10]`` to ``u_tx_aggregator.in_data[10]`` (+0.047 ns, func and
shift, fast). The worst crossing, ``u_counters.g_counter[6].value[29]`` to
``u_regs.axi_rdata[29]``, holds +0.052 ns with the chip's 0.18 ns of skew.
IR drop is 0.033%, coverage 99.75% of lines and 98.45% of branches, and
Metal1 carries 1.18% of the routed wire.

R12, a rebuild of the same commit on this machine for the project's
checks, equals R11 byte for byte but for the SPEFs' dates. Its timing with
fill FC10 (``make fill-checks-2.2``, release 2.1's fill part)::

    mode     corner     setup    filled     cost       hold    filled     cost
    func     slow     +0.2980   +0.3133  +0.0154   +0.1812   +0.2038  +0.0226
    func     fast     +2.3650   +2.3648  -0.0002   +0.0471   +0.0376  -0.0095
    shift    fast    +18.6406  +18.6231  -0.0175   +0.0474   +0.0461  -0.0013
    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill

``make checks-2.2`` passes but the clock tree::

    CLOCK TREE FAIL: func slow: core_clk skew 0.208 ns over 0.15, core_clk insertion delay 1.989 ns over 1.50, reg_clk insertion delay 1.867 ns over 1.50
    SCAN CHAIN LENGTHS PASS: release 2.2, 8 chains as documented, longest 493
    LAYER RC PASS: 4 layers within 10.0% of OpenRCX on 27164 routed nets
    SLACK CORRELATION PASS: 5 checkpoints within 0.26 ns on the 500 worst sign-off endpoints

Release 2.1's technology set-up holds on this layout: Metal2 to Metal5 read
+6.7%, −7.6%, +3.5% and −3.4% against the table (+5.3%, −6.9%, +3.0% and
−3.7% with fill's part), and Metal1, with 1.2% of the wire and not judged,
+10.2%. The largest gap from the clock tree on is +0.138 ns (optimistic, at
the tree), and the placement checkpoint reads +0.375 ns against its 0.45 ns
margin (``make place-correlation-2.2``). The chip's fill leaves the block
alone with the no-fill markers. The clock tree is release 2.1's kind:
``core_clk`` 1.780 to 1.989 ns (skew 0.208 ns), ``reg_clk`` 1.838 to
1.867 ns, mean arrivals 0.025 ns apart.

The ``tool:`` row was tried again (FP8) as FP7 was, on release 2.0's
layout with 20,000 of its own Metal3 and Metal4 fill squares in a FILLS
section, ``--only parasitics`` beside the same run without them: sign-off's
exported database kept the 20,000 fills, and the three SPEFs are equal but
for their date, so the row stays.

Release run
-----------

W19 is ``make signoff-2.2`` in a clean clone of ``1382c56`` with an empty
HOME and ``shared`` beside it, 78 min on eight threads (CI run C14 ran
beside it for its first 20 minutes). It built releases 1.0 to 1.4, whose
last database the frozen check reads (1.4's filled GDS ``8538a892…``), and
release 2.2, whose DEF, filled GDS, netlist and every view but the dated
SPEFs equal X21's build byte for byte (DEF ``9b32cd9e…``, GDS
``5e3177cb…``, netlist ``4493f10d…``)::

    SIGNOFF PASS cheddar_mac_2_2: 31 passed; not applicable: rebuilt, levels, faults
    note: survivor 94 (control): build/release_2_2/source/rtl/mac_tx_mux.v:473: u_tx_mux.u_take stuck at 1 ...
    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill
    CLOCK TREE FAIL: func slow: core_clk skew 0.208 ns over 0.15, core_clk insertion delay 1.989 ns over 1.50, reg_clk insertion delay 1.867 ns over 1.50
    SLACK CORRELATION PASS: 1 checkpoints within 0.45 ns on the 500 worst sign-off endpoints
    issue 37: releases 1.0 to 2.1 lose the held release, release 2.2 passes the cases run

On the final bench the mutant check catches all 30 of the first draw and
19 of 20 of the second. Every other project script passed, so the target
ends with an error on the pending clock tree alone.

Not run: the whole ``make signoff`` with all eight releases (about four
and a half hours); the per-corner table of crossing slack in the
integration notes was not measured again for release 2.2.
