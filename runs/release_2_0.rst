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

Not checked
-----------

The runs above time the unfilled layout. The whole sign-off, the timing with
fill and the project's checks of the release follow below.
