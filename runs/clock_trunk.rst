Clock trunk
===========

The first routed run missed our clock-tree limits at the slow corner: 2.585 ns
of insertion and 0.210 ns of skew on ``core_clk``, 2.527 ns of insertion on
``reg_clk``. All runs below were judged with sign-off's layout and timing
groups and ``make -k checks`` on the same run.

Cause
-----

The clock pins were under the east SRAM of the retry buffer's outer row, and
the root muxes were placed in the south channel. The port net went round the
SRAM to its first buffer (0.21 pF, 0.45 ns with the ``sg13g2_buf_2`` drive of
the constraints), and that buffer saw a slow edge, so the root mux's output
switched 1.05 ns after the clock edge. From the channel the tree then had to
reach the whole die through the gap between the SRAM columns, 11 to 14
levels deep. Placement estimate of the old tree::

    0.451    0.451 ^ core_clk (in)
    0.355    0.806 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
    0.248    1.054 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
    ...
    0.147    2.935 ^ clkbuf_leaf_0__00516_/X (sg13g2_buf_8)

Fix
---

The clock pins now sit on the south edge under the column gap. The
clock-tree stage puts a ``sg13g2_buf_16`` on each clock port in the first
channel row at the mouth of the gap and places the two root muxes at the
mean position of the ``core_clk`` registers (1224, 746 um, in the middle
region). The trunk runs straight up the gap::

    0.104    0.104 ^ core_clk (in)
    0.188    0.292 ^ core_clk_port_buffer6590/X (sg13g2_buf_16)
    0.242    0.534 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)

The trees are built in two calls, first behind the 32 clock gates and then
from the mux outputs, each with ``-clk_nets``, and the builder's skew limit
went from 0.15 to 0.10 ns. Port buffer placement and the trees were tried on
the placed database, judged by the placement estimate of the registers'
clock arrivals:

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest (ns)
     - Skew (ns)
   * - Stock tree from the mux, second trunk buffer at the middle region
     - 2.295
     - 0.092
   * - Same without the second trunk buffer
     - 2.198
     - 0.092
   * - Gate trees and root trees in one call with ``-clk_nets``
     - 2.440
     - 0.945
   * - Stock tree with the trunk nets skipped
     - 2.103
     - 0.092
   * - Gate trees first, then the root trees
     - 2.012
     - 0.116
   * - Gate clock pins moved one or two levels up the tree afterwards
     - 2.151, 2.274
     - 0.263, 0.600

Without ``-clk_nets`` the builder put a buffer of its own between the port
and our port buffer, which cost 0.17 ns. In one call with ``-clk_nets`` the
gated branches were not balanced at all. Moving gates up the tree loaded the
upper nets with far gates and made things worse.

Results
-------

Sign-off parasitics, func mode, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - ``core_clk`` latest arrival
     - 2.585 ns
     - 1.976 ns
     - 1.5 ns
   * - ``core_clk`` skew
     - 0.210 ns
     - 0.183 ns
     - 0.15 ns
   * - ``reg_clk`` latest arrival
     - 2.527 ns
     - 1.894 ns
     - 1.5 ns
   * - ``reg_clk`` skew
     - 0.070 ns
     - 0.026 ns
     - 0.15 ns
   * - Mean arrivals of the two trees apart
     - 0.011 ns
     - 0.004 ns
     - 0.15 ns
   * - Tree buffers
     - 766
     - 351
     -
   * - Worst slew in the clock network, typical
     - 244.6 ps at the port's first buffer
     - 161.8 ps at a clock gate
     -

Sign-off's layout and timing groups pass (placement, grid, macros, antenna,
parasitics, slack, electrical, clocks, routing). Setup slack at sign-off is
0.581 ns and hold slack 0.057 ns.

Still open
----------

The clock-tree check still fails at the slow corner on insertion (by 0.48 ns)
and on ``core_clk`` skew (by 0.03 ns). A register behind a clock gate has
about eight stages after the mux, and the ungated registers are delayed to
match. Reaching 1.5 ns needs a tree that feeds the clock gates from the first
levels, or fewer levels behind each gate. The typical and fast corners and
shift mode pass. The worst slew in the clock network is now at a clock
gate's clock pin (162 ps at typical). Our clock-slew check sets no limit on
that pin and sign-off's clocks group passes. DRC, LVS, power and the other
sign-off groups were not run on this layout.
