Clock tree, third attempt
=========================

The clock-tree check still failed at the slow corner after the new trunk:
``core_clk`` arrived at its last register 1.976 ns after the edge with 0.183
ns of skew, against limits of 1.5 and 0.15 ns. The latest register was behind
a clock gate. Placement estimate of its clock path::

    0.237    0.570 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
    ...      1.111 ^ clkbuf_leaf_3__00515_/X (sg13g2_buf_16)
    0.261    1.372 ^ u_reorder_buffer.u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.163    1.535 ^ clkbuf_0__00542_/X (sg13g2_buf_16)
    0.134    1.669 ^ clkbuf_1_0_0__00542_/X (sg13g2_buf_16)
    0.142    1.811 ^ clkbuf_2_1__f__00542_/X (sg13g2_buf_16)
    0.135    1.946 ^ clkbuf_leaf_6__00542_/X (sg13g2_buf_16)

The tree builder gave the 32 gated trees three or four levels for 32 to 77
registers, where two are enough with leaves of 8, and every ungated register
was delayed to match.

Fix
---

Each clock gate is moved to the mean position of its registers, and the
gated trees are built by the clock-tree script: leaves of at most 8
registers by halving along the longer side, an ``sg13g2_buf_8`` at each
leaf's centre, and one ``sg13g2_buf_16`` behind the gate (a level of
``sg13g2_buf_16`` branches only for the gate with 192 registers). That is
229 leaves, 9 branches and 32 gate buffers. The builder then builds only the
trees from the two root muxes.

The ideas were judged on the clock-tree checkpoint first, with the latest
register arrival by the placement estimate (not yet balanced between the
two clocks in the last two rows):

.. list-table::
   :header-rows: 1

   * - Variant
     - ``core_clk`` latest (ns)
     - Skew (ns)
   * - Before
     - 1.976
     - 0.117
   * - Gates at their registers' centre
     - 1.952
     - 0.094
   * - Same, gated trees by hand
     - 1.838
     - 0.093
   * - Same, gates fed by a branch of their own from the mux
     - 1.869
     - 0.135
   * - Same, with an ``sg13g2_buf_16`` ahead of that branch
     - 2.032
     - 0.339

Feeding the gates from a branch of their own was worse both ways and was
dropped. The first two changes went into the run below.

Results
-------

Sign-off parasitics, layout and timing groups (slack, clocks, parasitics),
func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - ``core_clk`` latest arrival, slow
     - 1.976 ns
     - 1.815 ns
     - 1.5 ns
   * - ``core_clk`` skew, slow
     - 0.183 ns
     - 0.140 ns
     - 0.15 ns
   * - ``reg_clk`` latest arrival, slow
     - 1.894 ns
     - 1.770 ns
     - 1.5 ns
   * - Mean arrivals of the two trees apart
     - 0.004 ns
     - 0.017 ns
     - 0.15 ns
   * - Setup slack at sign-off
     - 0.581 ns
     - 0.416 ns
     -
   * - Hold slack at sign-off
     - 0.057 ns
     - 0.072 ns
     -
   * - ``4_cts`` endpoints beyond 0.26 ns, largest
     - 21, +0.448 ns
     - 97, +0.861 ns
     - 0
   * - ``5_grt`` endpoints beyond 0.26 ns, largest
     - 8, −0.462 ns
     - 12, +0.473 ns
     - 0

Still open
----------

The skew now passes, but insertion is still 0.32 ns over the limit. The
port, the trunk and the mux take 0.57 ns, and a gated register is still six
stages after the mux. The slack check fails worse than before at the clock
tree (mean gap +0.156 ns, so the checkpoint is optimistic), and the cause was
not looked at. The hand-built gated trees are the likely suspect, since they
are the only change. The slack correlation was not worked on otherwise.
Larger root buffers and the builder's clustering diameter were not tried.
DRC, LVS, power and the other sign-off groups were not run on this layout.

Decision
--------

We did not adopt this change. It closes the skew but not the insertion
delay, and it trades 0.165 ns of sign-off setup slack and the clock-tree
checkpoint's correlation (97 endpoints off instead of 21) for 0.16 ns of
insertion. The correlation figure is a hand-over target, while the skew and
insertion limits are our planning estimates, so the flow keeps the tree of
the clock-trunk run. This is the third well-founded attempt at the insertion
delay (after the first pass and the clock trunk), so the miss stays listed
with its best figure, 1.976 ns for the adopted tree and 1.815 ns for this
one, and its cause: the port, trunk and root mux take 0.57 ns before the
tree starts, and a gated register sits six to eight stages after the mux.
The flow scripts of this attempt are not committed.
