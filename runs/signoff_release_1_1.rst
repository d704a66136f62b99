Sign-off for release 1.1
========================

Run W9 is the release run of release 1.1: ``make signoff`` in a fresh clone
of the release commit ``6c2a163``. It rebuilt release 1.0 and the ECO from
the committed files, ran the sign-off command on both, and ran the project's
scripts on both layouts. It took 49.6 minutes on eight threads.

Release 1.0
-----------

The final layout came out byte for byte as before: the GDS has the SHA-256
``6ea2e2db…`` of the release notes. The sign-off command passed with the
recorded figures unchanged::

    PASS  drc          3 of 3 items passed, 1369 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed but the pending clock tree. The reset check now
also reads every register after reset::

    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset, 19 register reads known
    SLACK CORRELATION PASS: 4 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50

Release 1.1
-----------

The ECO stage rebuilt the layout of run X4 byte for byte (GDS ``56cccfc2…``),
and its list of removed cells equalled the committed exceptions::

    ECO EXCEPTIONS PASS: 389 removed cells as committed

Its sign-off passed, the recorded figures of run X4 unchanged::

    PASS  frozen       6 of 6 items passed, 140 s
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=4.3965e+05 ... power_mw=31.412 ... setup_slack_ns=0.23764 hold_slack_ns=0.054176 ...
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts on the ECO's layout::

    SCAN CHAINS PASS: 3516 flops on 8 chains
    SCAN SHIFT PASS: 8 chains shifted through
    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset, 19 register reads known
    LIBERTY PASS slow: 0 arcs outside 5 ps, 0 on one side only, 0 clocks off
    SPEF PASS slow: 0 nets outside 1.0%, 0 worst slacks off by more than 5 ps
    IDENTITY PASS (3 of 3 matched)
    LAYER RC PASS: 5 layers within 10.0% of OpenRCX on 25883 routed nets
    CLOCK TREE FAIL: func slow: core_clk skew 0.210 ns over 0.15, core_clk insertion delay 2.000 ns over 1.50, reg_clk insertion delay 1.932 ns over 1.50
    SLACK CORRELATION FAIL: 8_eco_repair: 5 endpoints off by more than 0.26 ns, largest +0.414 ns at u_counters.g_counter[10].value[27]$_SDFF_PP0_/D

The clock slew, TopMetal2, utilization and LEF checks passed as on release
1.0. Last, the bench run kept as a listed miss failed as before::

    BENCH FAIL: cycle 14125: retransmission of seq 272 with nothing queued (base 209 next 209)

Result
------

Both sign-offs gave SIGNOFF PASS, the ECO's frozen check and goals passed,
and release 1.0's GDS was rebuilt with its checksum. ``make signoff`` ended
with an error on three items, all in ``signoff/pending``: the clock tree on
both layouts, the ECO's checkpoint slack correlation, and the bench run of
an ACK that frees an unsent subframe (design review L2). The block is not
signed off.
