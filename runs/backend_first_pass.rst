First pass to GDS
=================

Run B1 took placement P5 through the clock tree, global route, detailed
route and the final database, GDS and hand-off views, and the sign-off
command's layout and timing groups were run on it
(``--only slack,electrical,clocks,routing,antenna,placement,macros,grid``).
The whole flow takes 51 seconds on eight threads and repeats exactly (a rerun
gave a byte-identical DEF).

Causes and fixes
----------------

Clock tree depth. A root buffer distance of 160 um made the core tree 31
levels deep, with 4.8 ns of insertion delay. Without it the tree is 11 to 14
levels, 2.7 to 2.9 ns, with 131 ps of skew.

Register tree early. After the tree, ``reg_clk`` arrived about 0.6 ns before
``core_clk``, and the crossings between them are timed synchronously. The
clock-tree stage now adds buffers after the register root mux until the mean
arrivals agree (2.343 against 2.359 ns at the slow corner). With the delay
first placed ahead of the mux, shift-mode output hold failed by 0.42 ns.

Unbuffered ports. The first sign-off run failed electrical on 193 ports
without a buffer, and then on ``scan_clk`` alone. ``buffer_ports`` now runs
before the root muxes and clock gates are protected from changes.

Congestion. Metal3 held back at 0.5 overflowed where the south channel meets
the gap between the SRAM columns. The adjustments are now 0.5 on Metal1 and
Metal2, 0.2 on Metal3 and 0.15 on Metal4 and Metal5.

SRAM input hold. The extra hold needed at the SRAM data inputs is given as
0.15 ns of hold uncertainty on the SRAM clock pins rather than as a margin on
every path.

Results by checkpoint
---------------------

Slow corner, func mode, the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Setup WNS (ns)
     - TNS
     - Worst hold (ns)
     - Overflow
     - Router DRC
     - Antennas
     - Cell area (um²)
   * - 4_cts
     - +0.591
     - 0
     - +0.038
     - –
     - –
     - –
     - 433,838
   * - 5_grt
     - +0.162 (-0.332 before repair)
     - 0
     - +0.075
     - 0
     - –
     - 0
     - 444,271
   * - 6_drt, 7_final
     - +0.938
     - 0
     - -0.013 against the flow's 0.15 ns at two SRAM pins
     - –
     - 0 (8,731 at the first iteration)
     - 0
     - 444,287

Sign-off, same groups::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=4.4429e+05 wire_length_um=1.8858e+06 period_ns=8.7 setup_slack_ns=0.9808 hold_slack_ns=0.063992

Other sign-off figures: 26,125 placed cells, utilization 55.89%, clock skew
0.192 ns, port skew 0.100 ns, clock-pin slew 49.7 ps at typical. The routed
netlist was proved equal to the RTL with ``scan_en`` held at 0.

Correlation of the 500 worst setup endpoints against sign-off:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Endpoints also in the stage's list
     - Mean gap (ns)
     - Largest gap (ns)
     - Beyond 0.26 ns
   * - 4_cts
     - 357
     - -0.056
     - -0.709
     - 19
   * - 5_grt
     - 208
     - -0.139
     - -1.096
     - 21
   * - 6_drt, 7_final
     - 488
     - -0.002
     - -0.074
     - 0

The clock-tree and global-route checkpoints miss the 0.26 ns target. On a
sample of 2,036 nets the global-route estimate of wire capacitance is 1.53
times the extracted value (the placement estimate 1.24 times), so repair at
global route over-works (702 buffers, 1,741 resized cells). The wire values
of the technology set-up are to be refitted from this routed block.

Not run in this pass: DRC, LVS, power, IR drop, the strict antenna deck, and
sign-off's equivalence and RTL checks.
