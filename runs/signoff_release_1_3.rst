Sign-off for release 1.3
========================

The release run of release 1.3 is ``make signoff`` in a fresh clone of the
release commit, with nothing built before it. It rebuilds release 1.0 and
the ECOs of releases 1.1, 1.2 and 1.3 from the committed files, fills
release 1.3, runs the sign-off command on each of the four, the timing with
fill on release 1.3, and the project's scripts on each layout.

Release run W14
---------------

Run W14 is the release run of release 1.3 with decaps and the dense fill,
on the release commit ``072dd39``. It took 99.5 minutes on eight threads.
All four layouts came out byte for byte at the checksums of the release
notes (GDS ``6ea2e2db…``, ``75cb8281…``, ``e0f7f581…`` and the filled
``227e05ea…``), with every hand-off view of release 1.3 as listed there.
Sign-off passed on all four, with every recorded figure unchanged::

    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 102 s
    PASS  lvs          10 of 10 items passed, 552 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac_eco_1_3: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3's timing with fill, layer RC with fill's part and checkpoint
correlation passed, and on every layout the project's scripts passed but
the pending clock tree; the ACK that frees a subframe in flight failed on
1.0 and 1.1 as their erratum and passed on 1.2::

    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill
    LAYER RC PASS: 5 layers within 10.0% of OpenRCX on 26208 routed nets
    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    TOPMETAL2 PASS: 2198 TopMetal2 shapes, 54 wider than 5.0 um, none within 5.0 um of another over 50.0 um
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.009 ns over 1.50, reg_clk insertion delay 1.937 ns over 1.50

``make signoff`` therefore ended with an error on the four clock-tree checks
alone, which stand in ``signoff/pending``. Release 1.3's DRC with the
density rules took 1,382 s on the filled GDS. An earlier start of this run
on ``67ee98b`` was stopped after 17 minutes to take the fixes of the second
review (design review H17 to H22); nothing of it is used.

Release run W13
---------------

Run W13 is the first release run of release 1.3, on the release commit
``7694cb1``, before the decaps and the dense fill. It took 91.0 minutes on
eight threads.

All four layouts came out byte for byte at the checksums of the release
notes (GDS ``6ea2e2db…``, ``75cb8281…``, ``e0f7f581…`` and the filled
``d1384ef8…``), with every hand-off view as listed there, and each ECO's
removed cells equalled its committed exceptions (389, 154 and none).

Sign-off passed on releases 1.0 to 1.2 with their recorded figures
unchanged. On release 1.3 it passed 30 checks, its record, frozen check,
goals and the capture mode among them, and left ``drc`` open on the kit's
density minima alone, which stand in ``signoff/pending``::

    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 114 s
    PASS  lvs          10 of 10 items passed, 468 s
    OPEN  drc          3 of 13 items passed, 1198 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN cheddar_mac_eco_1_3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The timing with fill of release 1.3 met setup and hold in func, shift and
capture at both corners, and its figures without fill equalled sign-off's::

    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill

On each layout the project's scripts passed (scan chains and shift, reset
outputs, clock slew, TopMetal2, LEF, Liberty, SPEF, identity, utilization,
layer RC and the checkpoint slack correlation, on release 1.3 against the
timing with fill) but the pending clock tree, and the ACK that frees a
subframe in flight failed on 1.0 and 1.1 and passed on 1.2::

    SCAN CHAINS PASS: 3516 flops on 8 chains, 22 spare flops with a tied clock left out
    TOPMETAL2 PASS: 2198 TopMetal2 shapes, 54 wider than 5.0 um, none within 5.0 um of another over 50.0 um
    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.009 ns over 1.50, reg_clk insertion delay 1.937 ns over 1.50
    ack freeing a subframe in flight: fails on 1.0 and 1.1 as their erratum, passes on 1.2

``make signoff`` therefore ended with an error, on the three clock-tree
checks and release 1.3's open density rules, and the block is not signed
off. Release 1.3's DRC took 1,198 s on the filled GDS against 1,127 s on
release 1.2's.
