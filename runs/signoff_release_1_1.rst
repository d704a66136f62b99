Sign-off for release 1.1
========================

Run W10 is the release run of release 1.1: ``make signoff`` in a fresh
clone of the release commit ``076f2f7``. It rebuilt release 1.0 and the ECO
from the committed files, ran the sign-off command on both, and ran the
project's scripts on both layouts. It took 46.3 minutes on eight threads.

Release 1.0
-----------

The final layout came out byte for byte as before: the GDS has the SHA-256
``6ea2e2db…`` of the release notes. The sign-off command passed with the
recorded figures unchanged::

    PASS  drc          3 of 3 items passed, 1292 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed but the pending clock tree::

    SCAN CHAINS PASS: 3482 flops on 8 chains
    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset, 19 register reads known
    LAYER RC PASS: 5 layers within 10.0% of OpenRCX on 25512 routed nets, see build/checks/layer_rc.txt
    SLACK CORRELATION PASS: 4 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50

Release 1.1
-----------

The ECO stage rebuilt the layout of run X5 byte for byte (GDS ``75cb8281…``
and every other view as in the release notes), and its list of removed
cells equalled the committed exceptions::

    ECO EXCEPTIONS PASS: 389 removed cells as committed

Its sign-off passed with the recorded figures of run X5 unchanged::

    PASS  frozen       6 of 6 items passed, 132 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=4.3967e+05 ... power_mw=31.411 ... setup_slack_ns=0.24686 hold_slack_ns=0.054124 ...
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts on the ECO's layout::

    SCAN CHAINS PASS: 3516 flops on 8 chains
    SCAN SHIFT PASS: 8 chains shifted through
    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset, 19 register reads known
    LIBERTY PASS slow: 0 arcs outside 5 ps, 0 on one side only, 0 clocks off
    SPEF PASS slow: 0 nets outside 1.0%, 0 worst slacks off by more than 5 ps
    IDENTITY PASS (3 of 3 matched)
    LAYER RC PASS: 5 layers within 10.0% of OpenRCX on 25888 routed nets, see build/checks/layer_rc.txt
    8_eco_grt2   500    500   -0.021   -0.191     0      0  pass  u_tx_window.ack_ignore$_SDFF_PP0_/D
    8_eco_grt3   500    500   -0.023   -0.164     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    8_eco        500    500   -0.025   -0.175     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    SLACK CORRELATION PASS: 3 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.001 ns over 1.50, reg_clk insertion delay 1.928 ns over 1.50

The clock slew, TopMetal2, utilization and LEF checks and the other
corners of the Liberty and SPEF checks passed on both layouts. Last, the
bench run kept as a listed miss failed as before::

    BENCH FAIL: cycle 14125: retransmission of seq 272 with nothing queued (base 209 next 209)

Result
------

Both sign-offs gave SIGNOFF PASS, the ECO's frozen check and goals passed,
and release 1.0's GDS was rebuilt with its checksum. ``make signoff`` ended
with an error on two items, both in ``signoff/pending``: the clock tree on
both layouts, and the bench run of an ACK that frees an unsent subframe
(design review L2). The block is not signed off.

The first release commit
------------------------

Run W9 was ``make signoff`` in a fresh clone of the first release commit
``6c2a163`` (49.6 minutes). Release 1.0 came out as above. The ECO of that
commit (the layout of run X4, GDS ``56cccfc2…``) gave SIGNOFF PASS with 31
checks, but its checkpoint slack correlation failed, which the stage of
``1a693ac`` then fixed (*ECO of release 1.1*)::

    SLACK CORRELATION FAIL: 8_eco_repair: 5 endpoints off by more than 0.26 ns, largest +0.414 ns at u_counters.g_counter[10].value[27]$_SDFF_PP0_/D
