First whole sign-off run
========================

Run W2 is the first whole ``signoff run signoff/cheddar_mac.toml`` on the
routed block of the back end's first pass (layout at commit ``639745e``,
bench as committed in ``edc2354``), in both modes at the kit's slow, typical
and fast corners. It took 24 minutes on eight cores, of which DRC took most.
An earlier whole run (W1) is not counted, because the layout was rebuilt while
it ran and its LVS stopped on a cell that the new GDS no longer matched.

The verdict was SIGNOFF FAIL on three items::

    FAIL  structure    4 of 6 items passed
          fail constant_output: axi_bresp[0], axi_rresp[0]
          fail unread_input: axi_wdata[16] ... axi_wdata[31], axi_wstrb[2], axi_wstrb[3]
    FAIL  gatesim      19 of 20 items passed
          fail synth/test=axi: fails from seed2: TX_TIMEOUTS reads 1, expected -1 to 2
    ERROR record       runs/signoff.csv has no row for cheddar_mac

Everything else passed: bench, coverage (97.5% of lines, 95.3% of branches),
mutants (93% and 90%, four survivors), equivalence, the RTL check, crossings,
all timing groups, electrical, power, IR drop, routing, antennas, DRC (0
markers, density not checked) and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.981 / +2.370 / +2.990
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.243 / +0.131 / +0.064
   * - Hold slack, shift, fast (ns)
     - +0.066
   * - Clock skew / port skew (ns)
     - 0.192 / 0.100
   * - Clock-pin slew at typical (ps)
     - 49.7
   * - Power on the workload (mW)
     - 32.36 (macros 12.64, clock 5.32)
   * - Static IR drop
     - 0.037% (0.45 mV), fed at the 27 TopMetal2 pin shapes of each rail
   * - Placed cells / cell area (um²)
     - 26,125 / 444,287
   * - Die (um), ratio
     - 2233.44 x 1394.82, 1.6012
   * - Wire length (m)
     - 1.886

The two structure items are true of the design. The slave answers only OKAY
and SLVERR, so the low response bit is constant, and no register holds write
data bits 31 to 16. Both are now listed under ``[[allow]]`` with their
reasons. The gate-level failure is a fault of the bench's check on the timeout
counter in the form it had then: the value read (1) lies inside the printed
bounds (-1 to 2), so the comparison itself was wrong, most likely a signed
bound compared with an unsigned value. The check has been reworked since (its
low bound is now clamped at 0), and the next whole run judges it again. The record item needs
a run with ``--record``.

IR drop is low because the rails are fed at every TopMetal2 pin of the block.
At chip level the drop of the feed network adds to it, and the 2% limit is
shared between the levels.
