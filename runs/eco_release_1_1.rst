ECO of release 1.1
==================

Release 1.1 adds the register ACKS_IGNORED to release 1.0's routed database
(*Cheddar-MAC specification*, section "Releases"). This record follows the
ECO from the patch to its sign-off. Runs E1 to E8 built the stage, and E9
was the stage of ``dce02b5``, with the whole sign-off X4 and the release run
W9 of the first release commit ``6c2a163``. Its checkpoint slack
correlation missed the target, and runs E10 to E15 worked on that. E15 is
the stage as committed in ``1a693ac``, and X5 is its whole sign-off.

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

The stage of ``1a693ac`` starts from ``build/layout/7_final.odb``, the
database of release 1.0 that was signed off and handed over::

    ECO removed 389 cells of the old cones
    ECO clock: u_counters.event_seen[10]$_DFF_P_ on clknet_leaf_265__00515_
    ECO clock: u_tx_window.ack_ignore$_SDFF_PP0_ on clknet_leaf_260__00515_
    ECO clock: u_counters.g_counter[10].u_gate.u_cell on clknet_3_6_0__00515_, the level of clknet_leaf_6__00515_
    ECO clock: u_counters.g_counter[10].u_gate.u_cell takes the tree of u_counters.g_counter\[8\].u_gate.u_cell,
      3 buffers deep, sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16
    ECO scan: chain 6 from 119 to 153 flops (longest 481)

The 389 removed cells are 315 synthesis gates of the old read multiplexer
and 74 buffers and inverters that repair had added to it. The new cells are
legalised with a site of room on each side. Each round then went as follows
(setup at the slow corner and hold at the fast one, in the flow's own
extraction):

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
     - −2.440
     - +0.036
   * - 2
     - 72 buffers on 23 nets for fanout, slew and capacitance, 39 new cells
       sized up in place, 83 hold buffers on the new paths. The checkpoint
       after its global route reads +0.056 ns
     - 289, 44 old wires taken up
     - +0.023
     - +0.038
   * - 3
     - One cell sized up, 10 hold buffers. The checkpoint reads +0.117 ns
     - 23, 3 old wires taken up
     - +0.117
     - +0.038

The second round missed the ECO's 0.04 ns margin, so a third ran and met
it.

.. image:: ../doc/images/cheddar_mac_eco.png
   :alt: The ECO's layout with the cells it added in red

The picture, drawn by ``scripts/eco_picture.py`` from E15's layout, shows the
added cells in red over release 1.0's cells in grey and the SRAMs in blue.
Most of them stand in two clusters in the east half of the middle region,
beside the counters and the window whose nets they read. The rest are
buffers and hold cells along the nets they serve.

The router ended with no violation and no antenna, and 97,084 of release
1.0's 98,212 fillers stayed in place with their names. The stage takes about
50 seconds with the views.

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
     - Kept for the first release commit, and the miss stood in
       ``signoff/pending``
   * - E10
     - The checkpoint's extraction of old wires was faulty. Extracted again
       under the resized cells, the wires broke at the moved pins, and 19 of
       the 30 nets on the path to ``value[27]`` read no resistance. The filter that takes
       rerouted nets out of it also missed names with dots, which the SPEF
       escapes. Timed on the first round's extraction instead, the
       checkpoint read +0.324 ns (2 endpoints beyond 0.26 ns)
     - Nets whose cells were only resized keep their wires in routing too
   * - E11
     - +0.318 ns (3 endpoints). Legalisation had moved sized-up cells of
       the ripple by up to 19 um, so their nets were routed anew all the
       same, and the checkpoint still timed them on their old wires
     - Nets whose cells moved are timed on the estimate
   * - E12
     - −0.305 ns at ``ack_ignore`` (1 endpoint), +0.248 ns on the count.
       The placement estimate read two long nets of the window's path 13%
       and 27% heavy, and the ripple's nets light
     - The checkpoint follows the round's global route and takes its
       estimate
   * - E13
     - −0.285 ns (1 endpoint), +0.192 ns on the other side. Over the 281
       rerouted nets the global route's estimate is right on average (1.003
       of sign-off's wire capacitance, weighted, where the placement estimate
       gives 0.976), but single nets spread from 0.80 to 1.21 between the
       10th and 90th percentile, and one net on the worst path read 1.63
     - Fewer nets on the estimate: keep the wires of nets whose cells moved
       by two rows or less
   * - E14
     - The mended wires were poor. The second round read +0.001 ns, so a
       third ran and rebuilt the ripple with buffers, all on the estimate,
       and its checkpoint read the count +0.443 ns optimistic
     - Keep the cells from moving instead
   * - E15
     - New cells legalised with a site of room on each side. Sized-up cells
       stayed in place, the second round took up 44 old wires instead of
       109, and a third round met the margin. Every checkpoint within
       0.191 ns, setup +0.247 ns in sign-off timing
     - Committed in ``1a693ac``. Sign-off X5 with ``--record``: SIGNOFF
       PASS

Runs E10 to E15 were timed with ``signoff run --only timing`` on their own
layouts, and their checkpoints compared with that by
``scripts/slack_correlation.py``. Their figures are in the run table.

A copy of the stage that took every leaf as full found new leaves for both
ungated registers and routed clean in two rounds, so that branch has run
once.

Frozen figures
--------------

From X5's frozen check, against release 1.0's routed DEF (X4's in
brackets):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - X5 (X4)
     - Goal (specification, "Releases")
   * - Cells added
     - 765 (760)
     - at most 1,188
   * - Cells removed
     - 389 (389)
     - the exceptions, as committed
   * - Cells resized
     - 0 (0)
     -
   * - Cells moved
     - 0 (0)
     - 0
   * - Nets rerouted
     - 1,946 (1,947)
     - at most 4,036

The ports, pin shapes, pin order and outline are unchanged. The frozen check
does not count fillers. Of the 1,128 fillers taken out, the gaps they left
are filled anew under the prefix ``ECO_FILLER_``.

Before and after
----------------

Release 1.0 from the release run W8, release 1.1 from X5 and, for the
first release commit, from X4, all from the sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (W8)
     - Release 1.1 (X5)
     - Release 1.1 (X4)
   * - Setup slack, func, slow
     - +0.375 ns
     - +0.247 ns
     - +0.238 ns
   * - Hold slack, func, fast
     - +0.040 ns
     - +0.054 ns
     - +0.054 ns
   * - Power on the workload
     - 31.4 mW
     - 31.4 mW
     - 31.4 mW
   * - Static IR drop
     - 0.030%
     - 0.030%
     - 0.030%
   * - Cell area
     - 434,066 um²
     - 439,669 um²
     - 439,651 um²
   * - Scan flops, chains
     - 3,482 in 8, longest 481
     - 3,516 in 8, longest 481
     - 3,516 in 8, longest 481
   * - Clock skew, core_clk insertion (project check)
     - 0.203 ns, 1.993 ns
     - 0.211 ns, 2.001 ns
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
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (X5)
     - Release 1.1 (X4)
     - Release 1.0 (W5 to W8)
   * - Pre-route layer R and C against OpenRCX on the routed nets
     - R within 0.8%, C within 5.2% on every signal layer (25,888 nets)
     - R within 0.9%, C within 5.3%
     - R within 1.0%, C within 5.8%
   * - Checkpoint setup slack of the 500 worst endpoints against sign-off,
       before routing
     - ``8_eco_grt2`` −0.191 ns (mean −0.021), ``8_eco_grt3`` −0.164 ns
       (mean −0.023)
     - ``8_eco_repair`` +0.414 ns, 5 endpoints beyond 0.26 ns
     - clock tree 0.226 ns, global route 0.214 ns
   * - The same, routed (``8_eco``)
     - −0.175 ns (mean −0.025)
     - −0.194 ns
     - 0.127 ns

::

    8_eco_grt2   500    500   -0.021   -0.191     0      0  pass  u_tx_window.ack_ignore$_SDFF_PP0_/D
    8_eco_grt3   500    500   -0.023   -0.164     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    8_eco        500    500   -0.025   -0.175     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    SLACK CORRELATION PASS: 3 checkpoints within 0.26 ns on the 500 worst sign-off endpoints

The largest optimistic gap is +0.072 ns at ``8_eco_grt2``. Every round's
checkpoint follows its global route, as release 1.0's ``5_grt`` does. It
times the nets that kept their wires on the previous round's extraction and
the nets routed anew on the global route's estimate.

The first release commit's checkpoint came before the round's global route
and read the top bits of the new count up to 0.414 ns optimistic. Two faults
of its own made part of that: the old wires, extracted again under resized
cells, broke at the moved pins, and the nets dropped from the extraction
missed every name with a dot. The rest is the estimate. Sizing up had moved
the ripple's cells by up to 19 um, so its nets were routed anew, and the
estimate of a single new net is off by about 20% either way (E13). Along a
ripple of 28 gates, all of them new, those errors add up. E9's own layout,
rebuilt byte for byte and timed offline with the first round's extraction
for the nets that kept their wires and the placement estimate for the rest,
reads +0.470 ns at the same checkpoint, so the faults were not the whole
cause. With a site of room beside each new cell, sizing up leaves the cells
in place and their nets on their wires, and few nets of a path are left to
the estimate.

The ECO has no placement or clock-tree stage of its own, so those
checkpoints cannot be measured on its layout.

What failed or went unchecked
-----------------------------

* The clock-tree check fails on the ECO as on release 1.0, with the figures
  above (``reg_clk`` 1.928 ns); it stays in ``signoff/pending``.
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
* The offline timing of E9's layout and the per-net comparison of E13 were
  made with scratch scripts that are not part of the flow.
