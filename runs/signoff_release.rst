Sign-off for release 1.0
========================

Run W7 is ``make signoff`` in a fresh clone of commit ``c580f83``, with the
corrected limits (``cells`` 39,000 and the die area as a goal) and the
fourth clock-tree attempt committed as a flow variant that the default does
not use. It took 22.5 minutes on eight threads. The routed DEF is byte for
byte that of commit ``24b81a4`` (runs W5 and W6), so no figure moved and the
record check compared them without renewing ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1251 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... die_area_um2=3.1152e+06 ... setup_slack_ns=0.37484 hold_slack_ns=0.039684 ...
    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts on the same build::

    SCAN CHAINS PASS: 3482 flops on 8 chains
    SCAN SHIFT PASS: 8 chains shifted through
    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset
    CLOCK SLEW PASS: func slow, 4944 clock pins, worst 194.3 ps at clkbuf_0__00529_/A, limits: none
    TOPMETAL2 PASS: 54 TopMetal2 shapes, 54 wider than 5.0 um, none within 5.0 um of another over 50.0 um
    UTILIZATION PASS: 53.6% at the start, 19430 cells and 8 macros on 2943539 um2 of core, target 54% +- 3
    LAYER RC PASS: 5 layers within 10.0% of OpenRCX on 25512 routed nets
    SLACK CORRELATION PASS: 4 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50

The die area of 3.1152 mm² meets the new goal of 3.09 to 3.12 mm². The
clock-tree check is the one item in ``signoff/pending``, so ``make signoff``
ended with an error and the block is not signed off.

The read-back of the hand-off views was added after this commit. It ran on
a build of a later commit with the same layout, against W7's sign-off
output, and passed (*Hand-off views read back*).

Release run
-----------

Run W8 is ``make signoff`` in a fresh clone of the release commit
``f828ca7``. It took 22.5 minutes on eight threads, rebuilt the same routed
DEF byte for byte, and gave the same figures as W7::

    PASS  lvs          10 of 10 items passed, 430 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts now include the read-back of the hand-off views, and
all of them passed but the pending clock-tree check::

    LEF PASS (17 of 17 checks passed)
    LIBERTY PASS slow: 0 arcs outside 5 ps, 0 on one side only, 0 clocks off
    SPEF PASS slow: 0 nets outside 1.0%, 0 worst slacks off by more than 5 ps
    PASS  GDS equals sign-off's input build/layout/final.gds byte for byte
    IDENTITY PASS (3 of 3 matched)
    SLACK CORRELATION PASS: 4 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50

The typical and fast Liberty and SPEF checks passed alike, and so did the
scan, reset, clock-slew, TopMetal2, utilization and layer RC scripts, with
the figures of W7. ``make signoff`` therefore ended with an error on the
clock-tree check alone, which stands in ``signoff/pending``. The checksums
of the views that W8 wrote are those of the release notes.
