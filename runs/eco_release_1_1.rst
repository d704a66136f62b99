ECO of release 1.1
==================

Release 1.1 adds the register ACKS_IGNORED to release 1.0's routed database
(*Cheddar-MAC specification*, section "Releases"). This record follows the
ECO from the patch to its sign-off. Runs E1 to E8 built the stage, E9 is
the stage as committed in ``dce02b5``, and X4 is its whole sign-off.

The patch as synthesized
------------------------

The patched RTL, synthesized with release 1.0's script and settings, has
19,272 cells against release 1.0's 19,430 (``build/eco/synth/cells.rpt``).
The whole netlist is mapped anew, so that difference says nothing about the
change. The register-by-register comparison of the two netlists
(``tools/netlist_compare.sh``) gives exactly what the change asks for::

    diagnosis: points that differ, with registers paired by name or behaviour (32):
      u_regs.axi_rdata[0]$_DFF_P_:data, u_regs.axi_rdata[1]$_DFF_P_:data, ... and 28 more
    diagnosis: registers without partner (none found): candidate
      u_counters.g_counter[10].value[0]$_SDFF_PP0_, ... and 30 more
    diagnosis: registers without partner (clock gates): candidate u_counters.g_counter[10].u_gate.u_cell

The 34 flops without a partner are the count, ``event_seen[10]`` and
``ack_ignore``. Nothing else in the block changed its next state. The cones
of the 32 read-data registers and of the 35 new cells, cut at every net that
release 1.0's database already holds, come to 594 cells::

    ECO CONES new registers 35, changed registers 32, cells 594 (35 registers, 5 ties, 554 gates),
      nets 594, reconnected pins 32

Most of them are the read multiplexer: synthesis of the patched RTL built
all 32 bits of it anew, and few of its inner nets matched release 1.0's gate
for gate.

The stage
---------

The stage of ``dce02b5`` starts from ``build/layout/7_final.odb``, the
database of release 1.0 that was signed off and handed over::

    ECO removed 389 cells of the old cones
    ECO clock: u_counters.event_seen[10]$_DFF_P_ on clknet_leaf_265__00515_
    ECO clock: u_tx_window.ack_ignore$_SDFF_PP0_ on clknet_leaf_260__00515_
    ECO clock: u_counters.g_counter[10].u_gate.u_cell on clknet_3_6_0__00515_, the level of clknet_leaf_6__00515_
    ECO clock: u_counters.g_counter[10].u_gate.u_cell takes the tree of u_counters.g_counter\[8\].u_gate.u_cell,
      3 buffers deep, sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16
    ECO scan: chain 6 from 119 to 153 flops (longest 481)

The 389 removed cells are 315 synthesis gates of the old read multiplexer
and 74 buffers and inverters that repair had added to it. Each round then went as follows (setup at the slow
corner and hold at the fast one, in the flow's own extraction):

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Round
     - What it did
     - Nets rerouted
     - Setup (ns)
     - Hold (ns)
   * - 1
     - Routes the patch as placed, before any repair. The new count's
       32-bit increment is a ripple of 28 gates, and the 23 nets that the
       new cones load beyond 8 break the fanout limit
     - 1,068 changed, 467 old wires taken up
     - −2.214
     - +0.036
   * - 2
     - 74 buffers on 24 nets for fanout, slew and capacitance, 44 new cells
       sized up, 86 hold buffers on the new paths. The checkpoint before its
       routing reads +0.077 ns
     - 361, 109 old wires taken up
     - +0.058
     - +0.038

The second round met the ECO's 0.04 ns margin, so no third round ran.

.. image:: ../doc/images/cheddar_mac_eco.png
   :alt: The ECO's layout with the cells it added in red

The picture, drawn by ``scripts/eco_picture.py`` from E9's layout, shows the
added cells in red over release 1.0's cells in grey and the SRAMs in blue.
Most of them stand in two clusters in the east half of the middle region,
beside the counters and the window whose nets they read. The rest are
buffers and hold cells along the nets they serve.

The router ended with no violation and no antenna, and 97,098 of release
1.0's 98,212 fillers stayed in place with their names. The stage takes about
45 seconds with the views.

How the stage was built
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Run
     - What happened
     - What followed
   * - E1
     - Legalisation stopped with DPL-0038 (utilization over 100%): every
       placed cell had been locked before the fillers were taken out, and
       locked fillers stay
     - Fillers out first, then the lock
   * - E2
     - Routed clean, setup −0.147 ns. The new gate sat at the centre of its
       enable logic, 300 um from its flops, and took a tree as deep as the
       nearest gate of another unit (four buffers). The new count's clock
       came 3.1 ns late, and its leaves 0.30 ns apart
     - The gate goes to the middle of its registers and copies the nearest
       gate of its own unit
   * - E3
     - Setup −0.061 ns after one round, +0.071 ns after three. The gate hung
       on a leaf of the core tree, so its registers' clock came 0.6 ns later
       than the other counters'
     - The gate takes its clock at the level of its model's clock net
   * - E4
     - Setup +0.055 ns in the flow. Sign-off found 92 nets without
       parasitics: cells made by the script kept brackets in their names
       unescaped, as the database does not, so the timer's names and the
       extraction's differed
     - Names escaped as the database keeps them
   * - E5
     - Whole sign-off X1: every check passed but ``record``, setup
       +0.265 ns and hold +0.037 ns. The project's checks then found the
       Liberty view with scan_en arcs that flat timing lacks (the final SDC
       left scan_en free), and the repair checkpoint up to 0.565 ns
       optimistic
     - SDC written with scan_en held. The first round timed the unchanged
       nets on their extraction
   * - E6
     - Sign-off X2: setup +0.284 ns, hold +0.054 ns. The repair checkpoint
       still read window paths up to 0.598 ns optimistic (29 endpoints
       beyond 0.26 ns): they run through nets that the new cones load, whose
       placement estimate is light in the dense middle region, as the
       fourth clock-tree attempt measured. Timing those nets on their old
       wires instead (E7) read 0.605 ns
     - The patch is routed before any repair, and every repair round times
       on extracted wires
   * - E8
     - Sign-off X3: setup +0.243 ns, hold +0.054 ns, every check but
       ``record``. The checkpoint, written after the first repair round,
       read the new count's top bit 0.273 ns optimistic: every net of a
       resized cell had been timed on the placement estimate
     - Nets whose cells were only resized keep their old wires for the
       checkpoint's extraction
   * - E9
     - The stage above, sign-off X4 with ``--record``: SIGNOFF PASS. The
       checkpoint read five bits of the count up to 0.414 ns off, more than
       in X3
     - Kept for the release, since either way the checkpoint misses. The
       miss stands in ``signoff/pending`` (see "Correlation on the ECO's
       layout")

A copy of the stage that took every leaf as full found new leaves for both
ungated registers and routed clean in two rounds, so that branch has run
once.

Frozen figures
--------------

From X4's frozen check, against release 1.0's routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - X4
     - Goal (specification, "Releases")
   * - Cells added
     - 760
     - at most 1,188
   * - Cells removed
     - 389
     - the exceptions, as committed
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 1,947
     - at most 4,036

The ports, pin shapes, pin order and outline are unchanged. The frozen check
does not count fillers. Of the 1,114 fillers taken out, the gaps they left
are filled anew under the prefix ``ECO_FILLER_``.

Before and after
----------------

Release 1.0 from the release run W8, release 1.1 from X4, both from the
sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (W8)
     - Release 1.1 (X4)
   * - Setup slack, func, slow
     - +0.375 ns
     - +0.238 ns
   * - Hold slack, func, fast
     - +0.040 ns
     - +0.054 ns
   * - Power on the workload
     - 31.4 mW
     - 31.4 mW
   * - Static IR drop
     - 0.030%
     - 0.030%
   * - Cell area
     - 434,066 um²
     - 439,651 um²
   * - Scan flops, chains
     - 3,482 in 8, longest 481
     - 3,516 in 8, longest 481
   * - Clock skew, core_clk insertion (project check)
     - 0.203 ns, 1.993 ns
     - 0.210 ns, 2.000 ns

The worst setup paths of release 1.1 are new logic: from ``base`` to
``ack_ignore``, through the range comparison that synthesis built anew for
it, and the new count's increment, a ripple of 28 gates. The ECO sizes and
buffers such logic but does not rebuild it.

Correlation on the ECO's layout
-------------------------------

Both correlation figures were measured on the ECO's layout with the
project's checks (``make eco-checks``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.1 (X4)
     - Release 1.0 (W5 to W8)
   * - Pre-route layer R and C against OpenRCX on the routed nets
     - R within 0.9%, C within 5.3% on every signal layer (25,883 nets)
     - R within 1.0%, C within 5.8%
   * - Checkpoint setup slack of the 500 worst endpoints against sign-off,
       ``8_eco_repair``
     - mean −0.016 ns, largest +0.414 ns, 5 endpoints beyond 0.26 ns
     - clock tree 0.226 ns, global route 0.214 ns
   * - The same, ``8_eco`` (routed)
     - mean −0.026 ns, largest −0.194 ns
     - routed 0.127 ns

The five endpoints beyond 0.26 ns are the top bits of the new count::

    8_eco_repair   500    500   -0.016   +0.414     5      0  FAIL  u_counters.g_counter[10].value[27]$_SDFF_PP0_/D
    8_eco        500    500   -0.026   -0.194     0      0  pass  u_counters.g_counter[10].value[29]$_SDFF_PP0_/D

At the checkpoint the 28 nets of the increment's ripple still had the
wires of the first round, and repair had sized their cells up. Routed again
in the second round, they came out 10 to 35% heavier, and the error adds up
along the ripple: the path to ``value[27]`` read +1.338 ns at the checkpoint
and +0.749 ns routed in the flow's extraction. Timing those nets on the
placement estimate instead (X3) left one endpoint 0.273 ns off. The stage
decides each round on the routed extraction, so no repair rests on this
checkpoint, but the figure misses the target and stands in
``signoff/pending``.

The ECO has no placement, clock-tree or global-route stage of its own, so
those checkpoints cannot be measured on its layout. Its two checkpoints are
the one written before the first repair round routes its nets
(``8_eco_repair``) and the routed end (``8_eco``).

What failed or went unchecked
-----------------------------

* The clock-tree check fails on the ECO as on release 1.0, with the figures
  above (``reg_clk`` 1.932 ns); it stays in ``signoff/pending``.
* The checkpoint slack correlation misses at ``8_eco_repair``, as above,
  and stands in ``signoff/pending``.
* The bench work for release 1.1 found a fault that release 1.0 already has
  (design review L2): an ACK that frees a subframe whose CRC beat has not
  gone makes the MAC retransmit that number plus 64. ``make
  check-eco-ack-frees-unsent`` fails on it and stands in
  ``signoff/pending``.
* A second mutant draw (seed 2, not the sign-off's) left one survivor, the
  term ``~drain_active`` of ``mac_rx_release`` held at 1. Five credits keep
  the last read of a release behind the end of the previous drain, so the
  term cannot change an output. A bounded check of the unit found no
  counterexample in 73 cycles, which is not a proof.
* The starting utilization check reads release 1.0's floorplan, since the
  ECO has no floorplan of its own.
