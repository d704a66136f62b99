Release 2.0
===========

Release 2.0 is the 125 MHz speed grade of the block, built in one pass of the
flow from release 1.4's RTL into release 1.4's outline and pins
(*Cheddar-MAC specification*, section "Release 2.0"). ``make final-2.0``
builds it in ``build/release_2_0/root`` with the settings of
``flow/settings_2_0.tcl``. This record covers the trial at 8.00 ns, the flow's
weaknesses that the first layouts showed, and the runs that led to the
release.

Trial
-----

Run T1 took release 1.4's RTL through the whole flow at 8.00 ns with the new
placement stage, before spares and decaps existed. Synthesis met the clock
by its own estimate with 0.14 ns to spare (19,941 cells). The flow read
+0.285 ns of setup and −0.042 ns of hold at the end, and sign-off's timing
gave +0.362 ns and +0.004 ns. The setup paths by class, at placement and
routed, are in the specification. No class needed an RTL stage, since every
one is led by about 40 gates of logic and less than 0.1 ns of wire.

The placement stage without its new setup repair read +0.428 ns at the same
CRC compare that leads with it (+0.619 ns), so the repair is worth 0.19 ns
at placement. With the clock gates clocked 0.80 ns early, no enable path
came near the worst: the enables read +1.08 ns at placement and +0.966 ns
routed.

The first one-pass layouts
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change
     - Setup, flow (ns)
     - Setup and hold, sign-off (ns)
     - Placement gap (ns)
     - Largest gap from the tree on (ns)
   * - L1
     - Spares, decaps, capture, routed repair; placement margin 0.40
     - +0.216
     - +0.337, +0.030
     - +0.442
     - +0.238
   * - L2
     - Placement margin 0.45
     - +0.254
     - +0.357, +0.025
     - +0.406
     - +0.320 (fail)
   * - R1
     - Global route repairs only when short of its margin
     - +0.317
     - +0.404, +0.064
     - +0.354
     - +0.104
   * - R2
     - The crossings carry the chip's 0.18 ns of skew; the routed repair
       fixed as design review K2 to K4 says
     - +0.224
     - +0.331, +0.054
     - +0.394
     - +0.200

L1 showed the placement checkpoint up to 0.442 ns optimistic against
sign-off, at ``u_tx_window.head_index[0]``, more than the 0.40 ns margin it
repairs to, so the margin became 0.45 ns. L2 then failed the correlation at
the clock tree's checkpoint, with the same endpoint 0.320 ns optimistic. Its
path had not changed, but the launching flop was ``sdfrbpq_2`` at the clock
tree and ``sdfrbpq_1`` after global route::

    4_cts:  sg13g2_sdfrbpq_2 \u_tx_window.base[5]$_SDFFE_PP0P_
    5_grt:  sg13g2_sdfrbpq_1 \u_tx_window.base[5]$_SDFFE_PP0P_

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0051] Resized 3177 instances: 2128 up, 0 up match, 1049 down, 0 VT

The global-route repair found no path short of its margin and still sized
every cell for slack and area, so the clock tree's checkpoint timed cells
that routing never saw. Global route now repairs only when a path is short
(R1), and the largest gap from the clock tree on fell to 0.104 ns.

The design review of R1 (design review, rows K1 to K9) found the crossings
between the two clocks held to less skew than the integration notes allow
(+0.131 ns of hold from ``reg_clk`` to ``core_clk`` at the fast corner,
against 0.18 ns of allowed lead). Release 2.0's constraints now add that
skew to the crossings' uncertainty, and R2 meets it. R2 also has the routed
repair's fixes: hold at both corners, resized cells freed for legalisation,
and decaps back only where they stood before routing.

The whole sign-off X14 of R2 passed every check but the record, which a
first run of a configuration cannot pass, and X15, with ``--record``, gave
SIGNOFF PASS. The project's layer RC check then failed on R2::

    Metal3    793488   42.1   0.4409   0.4419    -0.2   0.1414   0.1576   -10.3  FAIL

The table takes Metal3 at the bundle with a free track beside every wire,
which release 1.0's routing matched within 5.8%, but R2's Metal3 sits 12.7%
of the way to the full bundle. Release 2.0 now has its own technology
set-up, in which Metal3 takes an eighth of the way (``R20_TRACK_SHARE`` in
``flow/release_2_0.mk``). Its fill's part of the RC table was measured on
R2's fill (run FC6), since release 1.3's part missed Metal3 by 2.2 points.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change
     - Setup, flow (ns)
     - Setup and hold, sign-off (ns)
     - Placement gap (ns)
     - Largest gap from the tree on (ns)
   * - R3
     - Release 2.0's technology set-up, Metal3 at 0.1574 fF/um
     - +0.395
     - +0.478, +0.012
     - +0.125
     - −0.069 (pessimistic)

.. list-table:: Layer fit of the routed nets against the table, C (%)
   :header-rows: 1

   * - Layer
     - Release 1.0 (W5)
     - R2
     - R3
   * - Metal2
     - +2.2
     - +3.0
     - +6.1
   * - Metal3
     - −5.8
     - −10.3
     - −3.5
   * - Metal4
     - +4.8
     - +7.0
     - +1.0
   * - Metal5
     - −1.4
     - −2.3
     - −4.3

The release's build
-------------------

Run R3, the build of ``70d76d6``, is release 2.0's candidate. Its whole
sign-off X16 (``signoff run signoff/cheddar_mac_2_0.toml --record``, 29.0 min
on eight threads) gave::

    figures: ... synth_cells=19900 ... power_mw=34.885 period_ns=8 setup_slack_ns=0.47751
      hold_slack_ns=0.011774 ...
    SIGNOFF PASS cheddar_mac_2_0: 30 passed; not applicable: rebuilt, levels, faults, record

Its fill (run F12, 5.9 min) meets every density rule, the lowest 800 um window
at 26.2% (Metal2). The timing with fill (run FC7, ``make fill-checks-2.0``)::

    mode     corner     setup    filled     cost      hold    filled     cost
    func     slow     +0.4775   +0.4609  -0.0166   +0.1362   +0.1488  +0.0127
    func     fast     +2.2857   +2.2847  -0.0009   +0.0118   +0.0189  +0.0071
    shift    slow    +16.7299  +16.6898  -0.0401   +0.1379   +0.1508  +0.0129
    shift    fast    +18.5539  +18.5421  -0.0117   +0.0183   +0.0141  -0.0042
    capture  slow    +16.7299  +16.6898  -0.0401   +0.1379   +0.1508  +0.0129
    capture  fast    +18.5539  +18.5421  -0.0117   +0.0183   +0.0141  -0.0042

Fill adds 4.91% of the wire capacitance, and the unfilled figures equal
sign-off's to the picosecond. ``make checks-2.0`` passes every check but the
clock tree: scan chains, the shift through them and their documented lengths,
reset outputs from the RTL and the netlist, clock slew (233 ps at most),
TopMetal2, utilization (53.8% at the start), layer RC (Metal2 to Metal5
within 6.1%, and 5.4% with the fill part; Metal1, with 1.0% of the routed
wire under the check's share of 2%, is not judged; the table's C is 19.1%
above its fit), the slack correlation against the timing with fill
(largest gap −0.108 ns from the clock tree on), the LEF, Liberty and SPEF
read-backs and the identity of the views with what sign-off checked. The
clock tree reads::

    func   slow     core_clk    3421   1.955   2.031   2.081   0.126
    func   slow     reg_clk      121   2.056   2.082   2.107   0.052
    CLOCK TREE FAIL: func slow: core_clk insertion delay 2.081 ns over 1.50,
      reg_clk insertion delay 2.107 ns over 1.50

The placement checkpoint reads at most 0.159 ns optimistic against the
timing with fill (``make place-correlation-2.0``), inside its 0.45 ns
margin. The chip's fill around the filled block puts no fill over it (86,818
shapes around it), and without the markers it puts 35,949 over it, as it
must. The same flow rebuilt releases 1.0 to 1.4 at
their release checksums (``6ea2e2db``, ``75cb8281``, ``e0f7f581``, filled
``227e05ea`` and ``8538a892``, netlist ``b3b0876b``).

A build from a clean checkout of ``cc937a2`` with an empty HOME (run B17,
``make final eco eco-1.2 eco-1.3 eco-1.4 release-2.0``, 24.8 min) gave
releases 1.0 to 1.4 at their checksums and release 2.0 byte for byte as X16
signed it (DEF ``902646ac…``, filled GDS ``00da7425…``, netlist
``8373c6d9…``).

The release run
---------------

The release run W17, ``make signoff`` in a clean checkout of the release
commit ``573ac96`` with an empty HOME (192.3 min), rebuilt all six layouts
at their checksums, release 2.0 byte for byte as X16 signed it, and gave
SIGNOFF PASS on releases 1.0 to 1.4 and 2.0 with every recorded figure
unchanged. The timing with fill and the project's scripts passed on 2.0 but
the clock tree, as above. Its placement correlation read the same 0.159 ns
but could not write its log in a clean checkout and ignored errors; commit
``6b39e08`` fixed that and holds the figure to the placement margin, and run
W17b passed it on W17's build and saw it fail with a limit of 0.10 ns.
Run record *Sign-off for release 2.0* has the run.

Not checked
-----------

The inverter trees of the fifth clock-tree attempt were not built on this
layout. Metal1's capacitance in release 2.0's table was not fitted again,
since Metal1 carries too little of the wire for the check to judge it.
