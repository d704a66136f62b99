Clock tree, fourth attempt
==========================

The adopted tree (clock-trunk run, sign-off run W6) reads 1.993 ns of
insertion and 0.203 ns of skew on ``core_clk`` and 1.909 ns of insertion on
``reg_clk`` at the slow corner, against our limits of 1.5 and 0.15 ns. This
attempt builds the trees by hand instead of with the tree builder. Its
scripts are ``flow/cts_hand.tcl`` and the ``cts_tree`` setting, so that
``make final CTS_TREE=hand`` repeats run T1 and ``CTS_TREE=gated`` run T2.
The default stays ``builder``, which rebuilds the adopted layout byte for
byte.

Where the time goes
-------------------

Sign-off path of the latest register of the adopted tree (W6 parasitics)::

    0.104    0.104 ^ core_clk (in)
    0.189    0.293 ^ core_clk_port_buffer6590/X (sg13g2_buf_16)
    0.246    0.539 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
    0.152    0.691 ^ clkbuf_0__00515_/X (sg13g2_buf_16)       fanout 2
    0.191    0.882 ^ clkbuf_1_1__f__00515_/X (sg13g2_buf_16)  fanout 3
    0.227    1.108 ^ clkbuf_leaf_5__00515_/X (sg13g2_buf_16)  fanout 5
    0.240    1.349 ^ u_rx_release.g_entry[1].u_entry_gate.u_cell/GCLK
    0.180    1.528 ^ clkbuf_0__00539_/X (sg13g2_buf_16)       fanout 1
    0.144    1.672 ^ clkbuf_1_0_0__00539_/X (sg13g2_buf_16)   fanout 2
    0.150    1.823 ^ clkbuf_2_1__f__00539_/X (sg13g2_buf_16)  fanout 5
    0.139    1.962 ^ clkbuf_leaf_6__00539_/X (sg13g2_buf_16)  fanout 8

The mux already drives only the root buffer next to it (0.018 pF), so its
0.24 ns is its own delay, and a strong buffer at its output cannot shorten
it. The builder spends three levels of low fanout ahead of each gate and four
behind it, and the earliest register of the tree still arrives at 1.77 ns,
so every ungated register was delayed to match the gated ones.

The hand-built tree
-------------------

* The root muxes sit in the south channel next to the clock pins, and the
  trunk buffers go. A root buffer beside each mux drives the trunk and the
  gate branches (port and mux 0.30 ns at sign-off instead of 0.54 ns).
* Each clock gate sits at the mean position of its registers, with leaves of
  at most 8 registers (``sg13g2_buf_8``) and one ``sg13g2_buf_16`` at the
  gate for each 8 leaves, plus one more ahead of those where there are
  several. A gate with three buffer loads took 0.44 ns, against 0.27 ns with
  one.
* Ungated registers get leaves of 8, one level of branches and one buffer
  ahead of each branch. The branches and the gates then meet in a level of
  gate branches, so a gated and an ungated register are both five stages
  behind the mux.
* Branches, then leaves, are delayed one buffer at a time until they are
  within 0.10 ns (branches) or 0.13 ns (leaves) of the latest register.
* Every net of the tree is marked a clock net. Until it was, the estimate
  used the signal layers' wire values for them, and the router took them as
  signal nets.

Ideas judged on the clock-tree checkpoint (placement estimate, latest and
earliest ``core_clk`` register):

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest (ns)
     - Earliest (ns)
   * - Adopted builder tree
     - 1.976
     - 1.859
   * - Hand-built, three branch levels over the ungated leaves
     - 1.954
     - 1.555
   * - Same, one branch level and a buffer per branch
     - 2.007
     - 1.559
   * - Same, a buffer ahead of the drives of the largest gates
     - 1.940
     - 1.559
   * - Same, gate branches of at most 5 instead of 8
     - 1.966
     - 1.588
   * - Muxes in the south channel, no trunk buffers
     - 1.790
     - 1.457
   * - Same, with the balance by branches and leaves
     - 1.825
     - 1.643
   * - Builder tree with the muxes in the channel
     - 2.006
     - 1.889

Three more balance variants (finer steps, smaller delay cells, more rounds)
chased their own tail: each delay buffer loaded the branch above it and the
latest register rose by up to 0.24 ns. A double-width rule on the trunk net
moved the estimate by 15 ps and was dropped. A separate wire value for clock
nets in the estimate had no effect in the layout tool and was dropped.

Why the checkpoint reads differently
------------------------------------

On the first routed hand-built run, the wire capacitance of each class of
tree net was compared between the placement estimate and sign-off's
extraction (slow corner, all nets of the class summed):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Sign-off / estimate
   * - Clock port nets (pin to mux, up the gap between the SRAMs)
     - 2
     - 0.57 to 0.59
   * - Root nets (trunk and gate branches)
     - 2
     - 0.82
   * - Branch nets over ungated leaves
     - 27
     - 0.87
   * - Ungated leaves
     - 209
     - 0.90
   * - Gate drives and gated leaves
     - 270
     - 0.93 to 0.94

The estimate is 6 to 18% heavy on the tree's nets, and heavier the longer
they are, while the per-layer fit over all routed nets holds within 6%. The
long clock nets run in open space (the gap between the SRAM columns, the
channels, over the trunk) with few neighbours, where extraction finds less
coupling than the fit's average. So at sign-off the ungated registers, whose
paths hold the long nets, arrived 0.09 ns earlier against the gated ones than
the estimate said, and a skew of 0.18 ns at the checkpoint became 0.28 ns.
The balance now counts ungated registers 0.09 ns early (run T1).

The 20 endpoints with the largest gap between the clock-tree checkpoint and
sign-off in run T1 were read with their clock latencies. The launch clock
moved by at most 0.07 ns and the capture clock not measurably, so the gaps
lie in the data paths. The seven largest (+0.44 to +0.51 ns) start at
``phy_tx_ready`` and end at the transmit skid registers, and the next ones
start at ``host_rx_ready`` (+0.20 to +0.25 ns). Along the first of them::

    net          routed    estimate            sign-off
    _06332_      288 um    0.043 pF (0.149)    0.056 pF (0.193 fF/um)
    _06333_      316 um    0.049 pF (0.155)    0.071 pF (0.226 fF/um)
    net2186      353 um    0.053 pF (0.150)    0.065 pF (0.185 fF/um)
    _01939_      267 um    0.041 pF (0.152)    0.055 pF (0.205 fF/um)
    net6773      819 um    0.128 pF (0.156)    0.116 pF (0.141 fF/um)

The routes are as long as the estimate's trees, but the nets in the dense
middle region carry 25 to 46% more capacitance per um than the layer values,
which fit the average net within 6%, while the long net from the port runs
in open space and carries 10% less. Weak cells (``sg13g2_nand2_1`` and
``sg13g2_inv_1`` with five and six loads) turn that into 0.44 ns. The same
fan-outs met the figure in the adopted layout (largest gap 0.226 ns). The
hand-built tree adds about 800 buffers and moves the gates, and the
placement of these paths changed with it. The estimate has one capacitance
per layer and cannot see the neighbours, so this was found but not fixed.

The third attempt's own run could not be repeated, since its scripts were
not kept. Run T2 rebuilds its gated trees under the builder's root trees
with the scripts of this attempt, and it did not show that run's wide
optimism (97 endpoints beyond 0.26 ns, mean gap +0.156 ns): its mean gap at
the clock tree is -0.003 ns, with two endpoints beyond, both in data paths.
T2 keeps every hand-placed cell from repair and marks the tree's nets as
clock nets. The layout tool's repair resizes and rebuilds cells placed by
hand unless they are kept, and without the clock mark the nets were
estimated and routed as signal nets. Either may have caused the third
attempt's optimism, but neither can be shown without its scripts.

Results
-------

Runs T1 (``CTS_TREE=hand``) and T2 (``CTS_TREE=gated``) are full layouts
from the committed scripts, judged with sign-off's parasitics, slack and
clocks groups and the project's clock-tree, slack-correlation and layer RC
scripts. W6 is the adopted layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - W6 (adopted)
     - T1 (hand)
     - T2 (gated)
     - Limit
   * - ``core_clk`` insertion, slow
     - 1.993 ns
     - 1.788 ns
     - 2.023 ns
     - 1.5 ns
   * - ``core_clk`` skew, slow
     - 0.203 ns
     - 0.202 ns
     - 0.173 ns
     - 0.15 ns
   * - ``reg_clk`` insertion, slow
     - 1.909 ns
     - 1.718 ns
     - 1.869 ns
     - 1.5 ns
   * - Mean arrivals of the two trees apart
     - 0.004 ns
     - 0.039 ns
     - 0.077 ns
     - 0.15 ns
   * - Setup slack at sign-off
     - 0.375 ns
     - 0.506 ns
     - 0.590 ns
     -
   * - Hold slack at sign-off
     - 0.040 ns
     - 0.036 ns
     - 0.047 ns
     -
   * - Per-layer R and C against OpenRCX
     - within 1.0 and 5.8%
     - within 1.0 and 4.0%
     - within 0.8 and 5.2%
     - 10%
   * - ``4_cts`` endpoints beyond 0.26 ns, largest
     - 0, +0.226 ns
     - 7, +0.486 ns
     - 2, +0.390 ns
     - 0
   * - ``5_grt`` endpoints beyond 0.26 ns, largest
     - 0, +0.214 ns
     - 7, +0.509 ns
     - 2, +0.373 ns
     - 0
   * - Clock tree cells
     - 351
     - 809
     - –
     -

Decision
--------

We did not adopt the hand-built tree. It takes 0.21 ns off the insertion
delay of both trees and leaves the skew where it was, but the slack
correlation of the clock-tree and global-route checkpoints fails on seven
endpoints, and the hand-over figure outranks our planning limits. T2 misses
the correlation too and makes the insertion worse. The adopted tree stays,
and the clock-tree check stays in ``signoff/pending`` with the best
insertion found, 1.788 ns (T1).

What limits the insertion: at the slow corner a ``sg13g2_buf_16`` stage
across this die takes 0.15 to 0.30 ns, the mux 0.24 ns and a clock gate 0.27
ns, so the shortest gated path (port, mux, root, gate branch, gate, drive,
leaf) is about 1.5 ns before any wire, and the block is 2.2 mm wide.

Not tried or not checked
------------------------

* Inverter trees (``sg13g2_inv_16`` is in the set-up's clock-tree list and
  has a third of the buffer's intrinsic delay).
* An estimate that counts the neighbours of a net (the layout tool's
  extraction-rule model), and balancing the tree on extracted parasitics as
  an ECO on the routed layout.
* DRC, LVS, power, IR and the other sign-off groups on T1 and T2.
