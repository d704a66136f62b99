Sign-off for release 2.0
========================

The release run of release 2.0 is ``make signoff`` in a fresh clone of the
release commit, with nothing built before it and an empty HOME. It rebuilds
release 1.0, the ECOs of releases 1.1 to 1.4 and release 2.0 in one pass of
the flow from the committed files, fills releases 1.3, 1.4 and 2.0, runs the
sign-off command on each of the six, the timing with fill on releases 1.3,
1.4 and 2.0, and the project's scripts on each layout.

Release run W17
---------------

Run W17 is the release run of release 2.0 on the release commit ``573ac96``.
It took 192.3 minutes on eight threads (18:39 to 21:52 UTC on 2026-12-26;
FP6 ran beside it for a minute). All six layouts came out byte for byte:
releases 1.0 to 1.4 at the checksums of their release notes (GDS
``6ea2e2db…``, ``75cb8281…``, ``e0f7f581…``, the filled ``227e05ea…`` and
``8538a892…``, 1.4's netlist ``b3b0876b…``), and release 2.0 equal to the
build that X16 signed (DEF ``902646ac…``, filled GDS ``00da7425…``, netlist
``8373c6d9…``, and every other view of its release notes: ``a3f6b9d8…``,
``949207be…``, ``9b6eea9b…``, ``80baf768…``, ``fc8579be…``, ``0be33973…``).
Sign-off passed on all six with every recorded figure unchanged::

    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_2_0: 31 passed; not applicable: rebuilt, levels, faults

Setup and hold of the six at sign-off: +0.375/+0.040, +0.247/+0.054,
+0.219/+0.055, +0.215/+0.055, +0.210/+0.055 and +0.478/+0.012 ns; power
31.38, 31.41, 31.41, 31.48 and 31.49 mW at 115 MHz and 34.89 mW at
125 MHz. Release 2.0's frozen check (release 1.4's ports, pins, pin order
and outline) passed 4 of 4, its goals 8 of 8, DRC with the density rules on
the filled GDS 3 of 3 and LVS 10 of 10.

Release 2.0's worst paths at sign-off:

* Setup, func at the slow corner, +0.478 ns: from
  ``u_rx_deaggregator.crc_state[6]`` to ``u_rx_deaggregator.ev_rx_crc_error``,
  the receive CRC compare, as in the trial (specification, section
  "Release 2.0").
* Hold, func at the fast corner, +0.012 ns: from
  ``u_counters.g_counter[4].value[25]`` (``core_clk``) to
  ``u_regs.axi_rdata[25]`` (``reg_clk``), a crossing that carries the chip's
  0.18 ns of skew on top of the 0.05 ns of uncertainty (design review K1).
  The worst hold inside one clock is +0.018 ns (shift and capture at the fast
  corner, ``axi_araddr[7]`` to ``u_regs.read_address[7]``), and +0.023 ns in
  func (``phy_rx_data[33]`` to ``u_rx_deaggregator.in_data[33]``).

The project's scripts passed on every layout but the pending clock tree,
which failed on all six, so ``make signoff`` ended with an error on that
check alone::

    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.001 ns over 1.50, reg_clk insertion delay 1.928 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.006 ns over 1.50, reg_clk insertion delay 1.934 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.009 ns over 1.50, reg_clk insertion delay 1.937 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk skew 0.209 ns over 0.15, core_clk insertion delay 2.009 ns over 1.50, reg_clk insertion delay 1.938 ns over 1.50
    CLOCK TREE FAIL: func slow: core_clk insertion delay 2.081 ns over 1.50, reg_clk insertion delay 2.107 ns over 1.50

Release 2.0's trees at the slow corner: ``core_clk`` 3,421 sinks from
1.955 to 2.081 ns (skew 0.126 ns), ``reg_clk`` 121 sinks from 2.056 to
2.107 ns (skew 0.052 ns; mean arrivals of the two trees 0.050 ns apart), ``scan_clk`` in shift 1.950 to
2.091 ns.

On release 2.0 everything else passed::

    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill
    SCAN CHAINS PASS: 3542 flops on 8 chains, 0 spare flops with a tied clock left out
    SCAN SHIFT PASS: 8 chains shifted through
    SCAN CHAIN LENGTHS PASS: release 2.0, 8 chains as documented, longest 489
    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset, 19 register reads known
    CLOCK SLEW PASS: func slow, 5092 clock pins, worst 233.4 ps at clkbuf_0__00540_/A, limits: none
    TOPMETAL2 PASS: 2198 TopMetal2 shapes, 54 wider than 5.0 um, none within 5.0 um of another over 50.0 um
    LEF PASS (17 of 17 checks passed)
    LIBERTY PASS slow: 0 arcs outside 5 ps, 0 on one side only, 0 clocks off
    SPEF PASS slow: 0 nets outside 1.0%, 0 worst slacks off by more than 5 ps
    IDENTITY PASS (3 of 3 matched)
    UTILIZATION PASS: 53.8% at the start, 19900 cells and 8 macros on 2943539 um2 of core, target 54% +- 3
    LAYER RC PASS: 4 layers within 10.0% of OpenRCX on 26346 routed nets
    SLACK CORRELATION PASS: 5 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    FILL CHIP PASS: 86818 chip fill shapes around the block, none over it
    TOPMETAL2 PASS: 2198 TopMetal2 shapes (the chip's fill with the block)

(Clock slew, Liberty and SPEF pass at each corner and mode; one line of
each is shown.) The timing with fill, every mode at both corners (ns)::

    mode     corner     setup    filled      hold    filled
    func     slow     +0.4775   +0.4609   +0.1362   +0.1488
    func     fast     +2.2857   +2.2847   +0.0118   +0.0189
    shift    slow    +16.7299  +16.6898   +0.1379   +0.1508
    shift    fast    +18.5539  +18.5421   +0.0183   +0.0141
    capture  slow    +16.7299  +16.6898   +0.1379   +0.1508
    capture  fast    +18.5539  +18.5421   +0.0183   +0.0141

The unfilled timing equals sign-off's to the picosecond in every row. The
slack correlation from the clock tree on reads a largest gap of −0.108 ns
(pessimistic, ``4_cts`` and ``5_grt``) and −0.101 ns from detailed routing
on. The layer RC check judges Metal2 to Metal5 (R within 1.2%, C within
6.1%); Metal1 carries 1.0% of release 2.0's routed wire, under the check's
share of 2%, and is not judged. There the table's C is 19.1% above OpenRCX's
fit (the table pessimistic), 22.8% with the fill, and R equals the fit. Against
the requirements' 10% for every layer, Metal1 is outside on release 2.0,
and the release notes list it open. Release 1.4's Metal1 carried 4.2% of its
wire and fitted within 3.6%.

The chip's fill without the markers puts 35,949 shapes over the block, so
the broken twin failed as it must. On releases 1.3 and 1.4 the timing with
fill, the masks of 1.4 and its chip fill passed as in W16, and
``check-eco-ack-frees-unsent``, ``check-eco-ack-in-open-frame`` and
``check-eco-open-frame-ends`` failed on the releases before their fixes and
passed on the fixed ones, as they must.

The placement checkpoint's figure, ``make place-correlation-2.0``, read
0.159 ns at most (optimistic, ``u_tx_mux.crc_state[23]``), mean 0.095 ns,
against the timing with fill. Its log could not be written, since the target
named a folder that a clean checkout does not have, and the target ignored
every error, so a failure would not have shown. Run W17b below fixed that.

Run W17b
--------

Commit ``6b39e08`` changes only the placement correlation: the check makes
its folder, takes a ``--limit``, and ``make place-correlation-2.0`` holds
the placement checkpoint to the placement margin of the technology set-up
(0.45 ns) instead of ignoring the result. In W17's clone, after pulling
that commit and removing the old folder::

    3_place      500    500   +0.095   +0.159     0      0  pass  u_tx_mux.crc_state[23]$_DFFE_PP_/D
    SLACK CORRELATION PASS: 1 checkpoints within 0.45 ns on the 500 worst sign-off endpoints

With a limit of 0.10 ns on the same build the check fails as it must::

    SLACK CORRELATION FAIL: 3_place: 241 endpoints off by more than 0.1 ns, largest +0.159 ns at u_tx_mux.crc_state[23]$_DFFE_PP_/D

The commit changes no layout and no other check, so the layouts and every
other result of W17 stand. So all six releases
sign off in one clean run of the release commit; the clock-tree check stays
open in ``signoff/pending``.
