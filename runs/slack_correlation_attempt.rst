Slack correlation at the clock tree and at global route
=======================================================

Run B4. On the final run of commit ``342755e`` the slack check failed at two
checkpoints. The clock tree had 21 endpoints beyond 0.26 ns (largest +0.448
ns, optimistic, at ``u_rx_release.buffer_read[1]``) and global route had 8
(largest −0.462 ns, pessimistic, at ``u_rx_scoreboard.header_accept``). The
mean gap was under 0.02 ns at every checkpoint, so we looked for single nets
whose estimate differs from the extracted routes.

Cause
-----

We timed the offending endpoints three ways, each checkpoint on its own
estimate and the final netlist on sign-off's slow SPEF, and compared the
paths stage by stage. We then compared the wire capacitance of every signal
net in each estimate with the sign-off SPEF, by routed length and by region
(the two SRAM channels against the middle region).

Global route timed on its routes with every layer's R and C times 0.79, the
ratio of detailed to global wire length on the whole block. The routes run
from gcell centre to gcell centre and carry about a gcell of extra wire at
every pin, so the excess is large on short nets and small on long ones. One
factor leaves a trend with length:

.. list-table:: Estimated over extracted wire capacitance, old layout
   :header-rows: 1

   * - Routed length
     - Nets
     - Global routes times 0.79
     - Same, SRAM channels
     - Placement estimate
   * - under 20 um
     - 9,656
     - 1.32
     - 1.30
     - 0.88
   * - 50 to 100 um
     - 3,718
     - 0.87
     - 0.84
     - 0.88
   * - 400 to 800 um
     - 662
     - 0.74
     - 0.64
     - 0.91
   * - over 800 um
     - 284
     - 0.78
     - 0.63
     - 0.93

The header check's worst path at global route is a chain of short nets
(``rebuffer4475`` to ``rebuffer2033``, 20 to 60 um each), which read too
slow. The release logic drives long nets along the north channel, which
read too fast. For example, ``_30798_/Y`` to ``buffer_read[1]`` is 158 um on
Metal5 in the channel::

    sign-off      0.040 pF   0.533 ns slew   0.480 ns
    clock tree    0.028 pF   0.383 ns slew   0.363 ns
    global route  0.023 pF   0.324 ns slew   0.310 ns

Repair at global route sizes every cell of the block against this estimate,
also on paths that meet. It resized 1,227 cells (861 up, 366 down), and on
the release logic it made cells smaller where the long nets read fast. On
the path to ``buffer_read[1]``, ``_16716_`` went from ``sg13g2_inv_2`` to
``sg13g2_inv_1`` and ``_28447_`` from ``sg13g2_inv_8`` to ``sg13g2_inv_4``,
which cost about 0.15 ns after the clock-tree checkpoint. Timed with the
placement estimate on the final netlist, the clock-tree figure had only 3
endpoints beyond 0.26 ns, so most of its 21 came from this repair and not
from the placement estimate.

The placement estimate has no trend with length. It is 20 to 23% low on
long nets in the SRAM channels, where the routed wires have neighbours on
both sides and extract at 0.19 fF/um at the slow corner, against 0.16 fF/um
elsewhere. The routes there are not longer than estimated (two-pin nets in
the channels are routed 4% over their bounding box).

Fix
---

The global-route stage now repairs and writes its checkpoint on the
placement estimate, as the clock-tree stage does. ``grt_wire_scale`` and
``scale_layer_rc`` are gone. With no new wire information after the clock
tree, the repair at global route found no setup or hold violation and
changed no cell, so the final netlist is the clock tree's (plus the
placement moves of the stage).

.. list-table:: Gap to sign-off on its 500 worst setup endpoints
   :header-rows: 1

   * - Checkpoint
     - Before: mean, largest, beyond 0.26 ns
     - After: mean, largest, beyond 0.26 ns
   * - ``4_cts``
     - +0.018, +0.448, 21
     - +0.002, +0.226, 0
   * - ``5_grt``
     - −0.001, −0.462, 8
     - −0.004, +0.214, 0
   * - ``6_drt``, ``7_final``
     - −0.019, −0.210, 0
     - −0.017, −0.127, 0

.. list-table:: Sign-off groups slack, parasitics, clocks and electrical
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, slow corner
     - 0.581 ns
     - 0.375 ns
   * - Hold slack, fast corner
     - 0.057 ns
     - 0.040 ns
   * - Design area with SRAMs
     - 1,637,295 um²
     - 1,634,885 um²
   * - ``core_clk`` latest arrival, skew (slow)
     - 1.976, 0.183 ns
     - 1.993, 0.203 ns
   * - Layer check
     - passes, −5.7 to +6.6%
     - passes, −5.8 to +4.8%

All four sign-off groups pass. Setup slack is 0.21 ns lower and hold 0.017
ns lower, because the repair at global route no longer upsized cells or
added the 202 hold buffers that it placed before.

The layouts up to ``4_cts`` are byte-identical to the previous run. From
``5_grt`` on the layout differs, and a whole sign-off is needed.

Other attempts
--------------

These were tried on the old checkpoints, by timing them again outside the
flow and running the check on the new endpoint lists.

.. list-table::
   :header-rows: 1

   * - Estimate at the checkpoint
     - ``4_cts``
     - ``5_grt``
   * - Layout tool's estimate from the OpenRCX rules (nominal corner only)
     - 35, +0.438
     - 3, −0.488
   * - Same, times 1.12 through a SPEF copy
     - 49, −0.659
     - 35, −0.777
   * - Placement estimate with every layer times 1.10
     - 32, −0.512
     - 24, −0.512
   * - Global routes, estimate through gcell centres
     - –
     - 8, −0.462

The rule-based estimate follows the channels' crowding but reads the long
Metal1 net ``_24130_/Y`` (1,084 um) 50% high at the slow corner, and it
has no corner factor of its own.
Scaling the placement wires only moved the gap to the port paths
(``scan_out[6]``).

Not checked
-----------

Only the sign-off groups above ran on the new layout, with ``make
check-slack-correlation``, ``check-layer-rc``, ``check-clock-slew`` and
``check-utilization``, which pass. DRC, LVS, antennas, routing, power, IR
and the other groups did not run. ``check-clock-tree`` still fails at the
slow corner as before (``core_clk`` 1.993 ns and 0.203 ns of skew,
``reg_clk`` 1.909 ns). The channel nets are still 20% low in the estimate,
and the largest gap (+0.226 ns) is on them, so a larger change in the
north channel could push the clock-tree checkpoint past the limit again.
