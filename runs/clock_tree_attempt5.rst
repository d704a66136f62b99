Clock tree, fifth attempt
=========================

Release 2.0 clocks the block at 8.00 ns, and its trees from the tree builder
(run T5a) reach the last ``core_clk`` register 2.047 ns after the edge at the
slow corner, with 0.155 ns of skew, and the last ``reg_clk`` register at
2.059 ns. Our limits are 1.5 ns of insertion, 0.15 ns of skew and 0.15 ns
between the mean arrivals of the two trees. This attempt builds both trees by
hand from inverters. The script is ``flow/cts_inverter.tcl`` under
``cts_tree`` = ``inverter``, and ``CTS_TREE=inverter make final-2.0`` builds
them. The inverter trees miss both limits too, with more skew than the
builder's, so release 2.0 keeps the builder's trees, and releases 1.0 to 1.4
keep theirs (release 1.0 still rebuilds at ``6ea2e2db``). The runs below were
made on release 2.0's layout before its spares and decaps existed. On the
final layout (run X16) the builder's trees read 2.081 ns and 0.126 ns for
``core_clk`` and 2.107 ns for ``reg_clk``.

All runs are full layouts of release 2.0 judged with sign-off's slack, clocks
and electrical groups and the project's ``check-clock-tree`` and
``check-clock-slew`` on the same sign-off folder. The checkpoint figures come
from the placement estimate of the clock-tree stage.

Where the time goes
-------------------

Sign-off path of the latest register of the builder's tree (T5a)::

    0.096    0.096 ^ core_clk (in)
    0.184    0.280 ^ core_clk_port_buffer7604/X (sg13g2_buf_16)
    0.307    0.587 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
    0.211    0.799 ^ clkbuf_0__00515_/X (sg13g2_buf_16)
    0.217    1.015 ^ clkbuf_2_2__f__00515_/X (sg13g2_buf_16)
    0.253    1.268 ^ clkbuf_leaf_8__00515_/X (sg13g2_buf_8)
    0.214    1.481 ^ u_reorder_buffer.u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.161    1.642 ^ clkbuf_0__00543_/X (sg13g2_buf_16)
    0.125    1.767 ^ clkbuf_1_0_0__00543_/X (sg13g2_buf_16)
    0.139    1.906 ^ clkbuf_2_0__f__00543_/X (sg13g2_buf_16)
    0.137    2.044 ^ clkbuf_leaf_1__00543_/X (sg13g2_buf_16)

The port, its buffer and the mux take 0.59 ns. The gate sits three buffers
after the mux, and the builder puts four more behind it for 64 registers,
where two levels of eight are enough. Every buffer stage costs 0.13 to
0.25 ns, where a lightly loaded inverter takes 0.06 to 0.10 ns, and the
ungated registers are delayed to match.

The inverter tree
-----------------

* The root muxes sit in the south channel beside the clock pins, which drive
  them directly. Only ``scan_clk`` keeps its port buffer, since sign-off wants
  a buffer behind every input that is not a clock.
* Each gate is placed at the mean position of its registers. Behind it come
  leaves of at most eight registers and 150 um and one driver at the gate,
  two inversions in all. A gate with more than eight leaves drives an
  ``sg13g2_buf_8``, which feeds one driver for each eight leaves.
* The ungated registers get the same leaves, branches of eight leaves, and
  ahead of each branch a pad (a buffer or hold cell) and a trim buffer that
  stand in for the gate.
* Gates and branches form regions of four, regions form centres of four, and
  the centres hang on trunks at the mux, three to a trunk, behind one root
  inverter. An ungated register is six inversions from the mux, and a gate
  four.
* Each inverter is sized, from the registers up, to carry its load at a stage
  effort of 4.5.
* The register tree gets buffers at its root until it is no longer ahead of
  the core tree. The leaves of each gate or branch are sized towards its
  latest register. Four rounds then size each pad and the cell behind it,
  within a stage effort of 8, so that every gate and branch reaches the
  latest register of both trees. A gate that is early by more than 0.10 ns
  gets a pad of its own.
* The stage stops if any register or gate sees an odd count of inverters.

Sign-off path of the latest register of the new tree (T5e)::

    0.064    0.064 ^ core_clk (in)
    0.261    0.325 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
    0.113    0.438 v core_clk_root_631/Y (sg13g2_inv_8)
    0.108    0.545 ^ core_clk_trunk_629/Y (sg13g2_inv_16)
    0.310    0.855 v core_clk_centre_624/Y (sg13g2_inv_16)
    0.142    0.997 ^ core_clk_region_610/Y (sg13g2_inv_16)
    0.397    1.394 ^ core_clk_pad8010/X (sg13g2_dlygate4sd2_1)
    0.165    1.559 ^ core_clk_trim8009/X (sg13g2_buf_16)
    0.111    1.670 v core_clk_branch_583/Y (sg13g2_inv_16)
    0.114    1.784 ^ core_clk_leaf_374/Y (sg13g2_inv_4)

This register is ungated and waits 0.56 ns in its pad and trim for the gated
ones. A gated register takes the same 0.9 to 1.0 ns to its gate, then 0.17
to 0.30 ns in the gate and 0.25 to 0.40 ns in the driver and leaf.

Ideas judged at the checkpoint
------------------------------

Latest ``core_clk`` register and its skew by the placement estimate:

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest (ns)
     - Skew (ns)
   * - Builder tree (T5a)
     - 2.079
     - 0.083
   * - Builder tree from inverters alone
     - 1.955
     - 0.088
   * - Same, muxes in the south channel, no port buffers, an inverter at the root
     - 1.790
     - 0.111
   * - Gated trees from inverters by hand under the builder's upper tree
     - 1.741
     - 0.159
   * - Whole tree by hand, regions of eight, no balance
     - 1.736
     - 0.486
   * - Regions of four, three centres to a trunk, sizes by stage effort
     - 1.672
     - 0.228
   * - Balance of gates, branches, leaves and the register tree (T5e)
     - 1.739
     - 0.210

These were dropped:

* A gate driving its drivers directly instead of through a buffer: 1.943 ns,
  since the weak gate took 0.45 ns into three loads.
* A tree of its own for the gates: no gain (1.741 ns), because the gates are
  spread over the whole die and their nets carry the same wire.
* Trunks at the centre of their centres (1.785 ns) or at the top of the gap
  (1.745 ns) instead of at the mux.
* ``sg13g2_inv_2`` leaves for single registers: repair then tried to buffer
  the kept leaf nets and stopped the stage (RSZ-3003).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5a (builder)
     - T5e (inverters)
     - Limit
   * - ``core_clk`` insertion, slow
     - 2.047 ns
     - 1.786 ns
     - 1.5 ns
   * - ``core_clk`` skew, slow
     - 0.155 ns
     - 0.199 ns
     - 0.15 ns
   * - ``reg_clk`` insertion, slow
     - 2.059 ns
     - 1.709 ns
     - 1.5 ns
   * - ``reg_clk`` skew, slow
     - 0.073 ns
     - 0.023 ns
     - 0.15 ns
   * - Mean arrivals of the two trees apart, slow
     - 0.039 ns
     - 0.003 ns
     - 0.15 ns
   * - ``scan_clk`` insertion and skew in shift, slow
     - 2.056 and 0.174 ns
     - 1.953 and 0.199 ns
     - 1.5 and 0.15 ns
   * - Setup slack at sign-off
     - +0.415 ns
     - +0.433 ns
     -
   * - Hold slack at sign-off
     - −0.004 ns
     - +0.020 ns
     -
   * - Worst slew in the clock network, slow
     - 235 ps
     - 369 ps
     -
   * - Clock tree cells
     - 347 buffers
     - 756 cells
     -

T5a misses hold by 0.004 ns from ``phy_rx_data[24]`` at the fast corner.
T5e passes sign-off's slack, clocks and electrical groups.

Other sign-off runs of the inverter tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against T5e
     - Insertion (ns)
     - Skew (ns)
   * - T5b
     - Wires 13% heavier while the tree is balanced
     - 1.831
     - 0.236
   * - T5c
     - Double spacing on the nets above the leaves
     - 1.842
     - 0.243
   * - T5d
     - No trim buffers and no effort limit on balance
     - 1.759
     - 0.215
   * - T5f
     - A gate that loses its pad never gets one again, six rounds
     - 1.759
     - 0.222

T5d is the fastest, but balance left one branch with an ``sg13g2_inv_4`` on
0.45 pF, whose edge took 712 ps at sign-off. T5b followed the extraction,
which gave the tree's nets 10 to 17% more capacitance than the estimate on
the latest path of an earlier run, and T5c copied the builder's spacing
rule. Both came out worse. T5f stopped gates from gaining and losing their
pads in every round, which brought the gates and branches from 0.15 to
0.14 ns apart at the checkpoint, but not the skew at sign-off. Repeated runs
with such small changes moved the sign-off figures by 0.03 to 0.05 ns either
way, so none of them is counted as a gain.

What limits it
--------------

The insertion is set by the gated registers. The port and mux take 0.33 ns.
Four inverters then carry the clock across the 2.2 mm die to the 33 gates in
0.55 to 0.65 ns, because the trunk and centre nets still carry 0.3 pF each.
The gate takes 0.17 to 0.30 ns and its driver and leaf 0.25 to 0.40 ns, and
a gate with more than 64 registers adds 0.15 to 0.25 ns in its buffer. The
latest gated register is thus about 1.65 ns from the edge at the checkpoint
before any balance, and every other register is padded to it.

The skew is set by balance. The pads and drivers come in steps of 0.02 to
0.15 ns, each change of a pad moves its neighbours on the region net, and
four rounds leave the gates and branches 0.15 ns apart at the checkpoint.
Leaves of one to eight registers add up to 0.06 ns inside a branch.

Not tried or not checked
------------------------

* Balancing on extracted parasitics as an ECO on the routed layout.
* A second gate level (clones of the clock gates), which the RTL's gates do
  not allow.
* In shift mode ``scan_clk`` is 0.17 ns later than ``core_clk``, since it
  passes its port buffer. Our check holds only the functional trees to the
  limits.
* The inverter trees were not built on the final layout with its spares,
  decaps and Metal3 value.
* DRC, LVS, power, IR, slack correlation and the other sign-off groups were
  not run on T5e.
