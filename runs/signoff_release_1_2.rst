Sign-off for release 1.2
========================

The release run of release 1.2 is ``make signoff`` in a fresh clone of the
release commit, with nothing built before it. It rebuilds release 1.0,
release 1.1's ECO and release 1.2's ECO from the committed files, runs the
sign-off command on each of the three, and runs the project's scripts on each
layout.

Run W12 is the release run of release 1.2, on the release commit
``b850445``. It took 60.9 minutes on eight threads.

All three layouts came out byte for byte at the checksums of the release
notes (GDS ``6ea2e2db…``, ``75cb8281…`` and ``e0f7f581…``), with every
hand-off view of the two ECOs as listed there, and each ECO's removed cells
equalled its committed exceptions::

    ECO EXCEPTIONS PASS: 389 removed cells as committed
    ECO EXCEPTIONS PASS: 154 removed cells as committed

The sign-off command passed on each release with its recorded figures
unchanged. Release 1.2's bench now has twelve runs (17 items)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  bench        17 of 17 items passed, 55 s
    PASS  frozen       6 of 6 items passed, 109 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults

On each layout the project's scripts passed (scan chains and shift, reset
outputs, TopMetal2, LEF, Liberty, SPEF, identity, utilization, layer RC and
the checkpoint slack correlation) but the pending clock tree, and the ACK
that frees a subframe in flight failed on 1.0 and 1.1 and passed on 1.2::

    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.006 ns over 1.50, reg_clk insertion delay 1.934 ns over 1.50
    ack freeing a subframe in flight: fails on 1.0 and 1.1 as their erratum, passes on 1.2

``make signoff`` therefore ended with an error on the three clock-tree
checks alone, which stand in ``signoff/pending``, and the block is not
signed off.

A clean clone of the release commit passed CI (``bash .ci/run`` with an
empty HOME) in 4.1 minutes, beside W12's builds (run C2).

The first release commit, run W11
---------------------------------

Run W11 was the release run of the first release commit ``ce6f552``, whose
bench for release 1.2 had eleven runs. It took 63.8 minutes on eight
threads. All three layouts came out at the checksums of the release notes
(GDS ``6ea2e2db…``, ``75cb8281…`` and ``e0f7f581…``), every hand-off view of
the two ECOs as listed there, and each ECO's removed cells equalled its
committed exceptions::

    ECO EXCEPTIONS PASS: 389 removed cells as committed
    ECO EXCEPTIONS PASS: 154 removed cells as committed

The sign-off command passed on each release with its recorded figures::

    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults

On each layout the project's scripts passed (scan chains and shift, reset
outputs, TopMetal2, LEF, Liberty, SPEF, identity, utilization, layer RC and
the checkpoint slack correlation) but the pending clock tree::

    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.001 ns over 1.50, reg_clk insertion delay 1.928 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.006 ns over 1.50, reg_clk insertion delay 1.934 ns over 1.50

The ACK that frees a subframe in flight gave the erratum's failure on 1.0
and 1.1 and passed on 1.2, as the check requires::

    ack freeing a subframe in flight: fails on 1.0 and 1.1 as their erratum, passes on 1.2

After W11, two mutants of the draws beyond the sign-off's proved visible at
the ports, and release 1.2's bench gained a case of ``cases`` and the run
``scan_capture`` for them (*ECO of release 1.2*). The RTL and the layout
did not change. The bench, coverage, mutants, gate-level simulation, design
file, constraints, clocks and record checks of release 1.2 passed with the
new bench (``--only``, 1.7 minutes), with the recorded figures unchanged, so
the release was cut again.
