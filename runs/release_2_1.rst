Release 2.1
===========

Release 2.1 mends three faults of release 2.0's RTL (design review N1 to
N3) and is built by release 2.0's one-pass flow into release 1.4's outline
and pins (*Cheddar-MAC specification*, section "Release 2.1"). ``make
final-2.1`` builds it in ``build/release_2_1/root``. This record covers the
mends and their tests, the review, and the layouts that led to the release.

The faults and their tests
--------------------------

The RTL patch ``eco/2.1/rtl.patch`` and the bench patch
``eco/2.1/bench.patch`` were written apart, the bench from the cases at the
ports and the specification's rules. Each fault case fails alone on the RTL
of every earlier release with its own message (``make
check-2.1-repairs``)::

    BENCH FAIL: cycle 351: fresh receiver: ACK (SSN 0) answers a data frame whose only subframe had a failing CRC beat
    BENCH FAIL: cycle 2463: aggregate bound: the data frame from seq 0 goes on past WINDOW (64) subframes after an ACK with SSN 1 freed its first
    BENCH FAIL: cycle 350: marked head: host_rx offers subframe 1 first, expected 0, so seq 0 marked at head was lost

The same 18 runs (three cases on releases 1.0 to 2.0) fail that way, the
cases run passes on release 2.1, and the check fails when release 2.1's RTL
stands in for release 2.0's. Three hand mutants of the new logic survived
all twelve runs (``base_reached`` ignored, the drop at the aggregate bound
removed, the registered pass of the last subframe removed from the fresh
receiver's answer), so three more cases joined the cases run:
``released_to_base``, ``bound_retransmission`` and ``fresh_close_beat``.
Each mutant now fails first at its own case, at WINDOW 64 and 32, and
release 2.1 passes all twelve runs. The cases run takes 38,312 cycles
against its watchdog of 150,000.

Sign-off's mutant check catches 29 of 30. The survivor keeps the
scoreboard's ``pending`` set after a subframe ends, which release 2.1 reads
only at a commit that always follows its own header. No test can show it,
and ``make prove-scoreboard-pending-2.1`` proves the framing and scoreboard
pair equal with and without it by k-induction (11 s, four lemmas, the cover
reached at step 75); its ``-broken`` twin with ``subframe_done`` free fails
at the scoreboard's state.

Review
------

A reviewer with no part in the mends worked them with benches of their own
(design review, rows N4 to N6). Two findings changed the RTL before the
final layout: the flag that drops a move once releases reach its base was
one cycle late, so a release on the commit edge let a resync clear a later
mark (N5, the commit edge's own compare joined it), and the flag had no
reset (N6). The third finding stays open: a marked head entry whose release
waits behind one in progress, because the host holds ``host_rx_ready`` low
for 50 cycles, is still cleared by the resync of a header one ahead::

    RESULT pause=50 FAIL: host got 500 502

Receive rule 4b requires that resync as written, so a fix changes the rule
and goes to the protocol model first (N4).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 16 10 10

   * - Run
     - Change
     - Setup, flow (ns)
     - Setup and hold, sign-off (ns)
     - Placement gap (ns)
     - Largest gap from the tree on (ns)
   * - R4
     - Stopped: synthesized from a patch that changed during the run
     - –
     - –
     - –
     - –
   * - R5
     - The first whole patch, release 2.0's set-up
     - +0.323
     - +0.424, +0.018 (slack only)
     - –
     - –
   * - R6
     - Review findings N5 and N6 mended
     - +0.319
     - +0.413, +0.035 (X17)
     - +0.283
     - –
   * - R7
     - Release 2.1's own technology set-up, Metal4 at 0.1237 fF/um
     - +0.288
     - +0.400, +0.016 (X18)
     - +0.284
     - −0.129 (pessimistic)

The whole sign-off X17 of R6 gave SIGNOFF PASS with 30 checks, once release
1.4's database, which its frozen check reads, had been built (a first start
stopped on the missing file, so ``make signoff-2.1`` now builds release 1.4
too). Its timing with fill (FC8) met every mode, but the layer RC check with
fill failed on Metal4::

    Metal4     fill part   +8.9% given,  +12.5% measured
    Metal4           239767   12.6   0.4409   0.4349    +1.4   0.1469   0.1336   +10.0  FAIL

Without fill Metal4 read +10.0% as well, at the limit. Earlier layouts had
read +4.8% (release 1.0), +7.0% (R2) and +1.0% (release 2.0), so Metal4's
fit moves by several points between layouts of one flow, and the table sat
at its pessimistic edge. Release 2.1 now has its own set-up, with Metal4 at
the mean of the four fits, and fill's part measured on R6
(``flow/tech/fill_rc_2_1.txt``). Its first build stopped in global route,
which had no congestion report to read because the router writes none when
no edge is over capacity; the stage now reads it only when it exists, and
R7 followed.

.. list-table:: Layer fit of the routed nets against the table, C (%)
   :header-rows: 1

   * - Layer
     - Release 2.0 (R3)
     - R6
     - R7
     - R7 with fill
   * - Metal2
     - +6.1
     - +5.8
     - +6.1
     - +6.1
   * - Metal3
     - −3.5
     - −8.0
     - −8.3
     - −8.4
   * - Metal4
     - +1.0
     - +10.0
     - +3.3
     - +4.3
   * - Metal5
     - −4.3
     - −4.1
     - −3.7
     - −3.6

The whole sign-off X18 of R7 (``signoff run signoff/cheddar_mac_2_1.toml
--record``, 27.8 min on eight threads)::

    figures: ... synth_cells=19965 ... power_mw=34.829 period_ns=8 setup_slack_ns=0.3999
      hold_slack_ns=0.01631 ...
    SIGNOFF PASS cheddar_mac_2_1: 30 passed; not applicable: rebuilt, levels, faults, record

The timing with fill FC9 (``make fill-checks-2.1``)::

    mode     corner     setup    filled     cost       hold    filled     cost
    func     slow     +0.3999   +0.4111  +0.0112    +0.2198   +0.2485  +0.0287
    func     fast     +2.3761   +2.3813  +0.0052    +0.0298   +0.0116  -0.0181
    shift    fast    +18.5592  +18.5412  -0.0180    +0.0163   +0.0104  -0.0060

``make checks-2.1`` passes but the clock tree::

    CLOCK TREE FAIL: func slow: core_clk skew 0.153 ns over 0.15, core_clk insertion delay 1.910 ns over 1.50, reg_clk insertion delay 1.932 ns over 1.50
    SCAN CHAIN LENGTHS PASS: release 2.1, 8 chains as documented, longest 490
    SLACK CORRELATION PASS: 5 checkpoints within 0.26 ns on the 500 worst sign-off endpoints

The scan-length check first failed for want of a column for release 2.1 in
the integration notes, and with the column passes; against release 2.0's
column it fails, as it must. The chip's fill check passes with the no-fill
markers (86,818 shapes around the block, none over it) and its broken twin
puts 33,373 over it. The placement checkpoint reads 0.284 ns against its
0.45 ns margin.

The ``tool:`` row was tried again (FP7) on release 2.0's rebuilt layout:
its DEF with 20,000 of its own Metal3 and Metal4 fill squares in a FILLS
section, ``--only parasitics`` beside the same run on the DEF without them.
Sign-off's exported database kept the 20,000 fills, and the three SPEFs
are equal but for their date, so the row stays.

Release run
-----------

W18 is ``make signoff-2.1`` in a clean clone of ``b022043`` with an empty
HOME and ``shared`` beside it, 71.9 min on eight threads (CI run C12 ran
beside it for its first 15 minutes). It built releases 1.0 to 1.4, whose
last database the frozen check reads, and release 2.1, whose DEF, filled
GDS, netlist and every view equal X18's build byte for byte (DEF
``6c07bca5…``, GDS ``2232579c…``, netlist ``31bc9cda…``)::

    SIGNOFF PASS cheddar_mac_2_1: 31 passed; not applicable: rebuilt, levels, faults
    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill
    CLOCK TREE FAIL: func slow: core_clk skew 0.153 ns over 0.15, core_clk insertion delay 1.910 ns over 1.50, reg_clk insertion delay 1.932 ns over 1.50
    SLACK CORRELATION PASS: 1 checkpoints within 0.45 ns on the 500 worst sign-off endpoints
    issue 33: releases 1.0 to 2.0 fail each case with its own fault, release 2.1 passes the cases run

Every other project script passed, so the target ends with an error on the
pending clock tree alone.

Not run: the whole ``make signoff`` with all seven releases (about four
hours); the per-corner table of crossing slack in the integration notes was
not measured again for release 2.1.
