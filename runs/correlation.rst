Correlation figures on the final run
====================================

The two correlation figures of the hand-over are measured by the project's
own scripts (``make check-layer-rc`` and ``make check-slack-correlation``) on
the final layout, built by ``make signoff`` in a clean checkout of commit
``24b81a4`` (run W5). Run W7, ``make signoff`` in a clean checkout of commit
``c580f83``, and the release run W8 rebuilt the same layout byte for byte
and measured the same figures to the last digit. The first figures, from commit ``2430ccc`` and run W3,
are kept at the end. The wire
table's derivation is in the wire-table record, and the clock-tree records
give the history of the slack figure.

Pre-route per-layer R and C against OpenRCX on the 25,512 routed signal nets,
fitted per unit length from each net's wire length by layer (run W5):

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - R table / fit (ohm/um)
     - R difference
     - C table / fit (fF/um)
     - C difference
   * - Metal1
     - 4.3%
     - 0.6886 / 0.6882
     - +0.1%
     - 0.1757 / 0.1827
     - -3.8%
   * - Metal2
     - 22.1%
     - 0.4409 / 0.4395
     - +0.3%
     - 0.1419 / 0.1388
     - +2.2%
   * - Metal3
     - 41.0%
     - 0.4409 / 0.4417
     - -0.2%
     - 0.1414 / 0.1501
     - -5.8%
   * - Metal4
     - 12.4%
     - 0.4409 / 0.4367
     - +1.0%
     - 0.1306 / 0.1247
     - +4.8%
   * - Metal5
     - 20.2%
     - 0.4409 / 0.4406
     - +0.1%
     - 0.1375 / 0.1394
     - -1.4%

Every signal layer is within the 10% target.

Setup slack of the 500 worst sign-off endpoints (slow corner, func mode)
against each checkpoint's own slack for the same endpoints (run W5):

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Mean gap (ns)
     - Largest gap (ns)
     - Endpoints beyond 0.26 ns
     - Endpoint of the largest gap
   * - 4_cts
     - +0.002
     - +0.226
     - 0
     - ``u_rx_release.buffer_read[1]``
   * - 5_grt
     - -0.004
     - +0.214
     - 0
     - ``u_rx_release.buffer_read[1]``
   * - 6_drt
     - -0.017
     - -0.127
     - 0
     - ``u_tx_mux.crc_state[26]``
   * - 7_final
     - -0.017
     - -0.127
     - 0
     - ``u_tx_mux.crc_state[26]``

Both figures hold on the final run. The largest remaining gaps are on long
nets in the north SRAM channel, whose wires extract at about 0.19 fF/um
against 0.16 elsewhere because the channel is crowded, which the placement
estimate cannot see (see the record of the slack correlation attempt). A
larger change in that channel could push the clock-tree checkpoint past the
limit again.

First figures (run W3, commit ``2430ccc``): C within 6.6% on every layer,
and 21 endpoints at 4_cts (largest +0.448 ns) and 8 at 5_grt (largest
-0.462 ns) beyond the 0.26 ns limit, while the routed checkpoints held it.
Repair at global route against a block-wide scaled global-route estimate
caused the early misses, and it now repairs on the placement estimate.
