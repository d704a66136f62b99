Correlation figures on the final run
====================================

The two correlation figures of the hand-over are measured by the project's
own scripts (``make check-layer-rc`` and ``make check-slack-correlation``) on
the layout of commit ``2430ccc`` and its whole sign-off run W3. The wire
table's derivation is in the wire-table record, and the clock-tree records
give the history of the slack figure.

Pre-route per-layer R and C against OpenRCX on the 25,849 routed signal nets,
fitted per unit length from each net's wire length by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - R table / fit (ohm/um)
     - R difference
     - C table / fit (fF/um)
     - C difference
   * - Metal1
     - 4.1%
     - 0.6886 / 0.6882
     - +0.1%
     - 0.1757 / 0.1829
     - -3.9%
   * - Metal2
     - 22.1%
     - 0.4409 / 0.4390
     - +0.4%
     - 0.1419 / 0.1430
     - -0.8%
   * - Metal3
     - 41.3%
     - 0.4409 / 0.4422
     - -0.3%
     - 0.1414 / 0.1500
     - -5.7%
   * - Metal4
     - 12.4%
     - 0.4409 / 0.4378
     - +0.7%
     - 0.1306 / 0.1225
     - +6.6%
   * - Metal5
     - 20.0%
     - 0.4409 / 0.4401
     - +0.2%
     - 0.1375 / 0.1421
     - -3.2%

Every signal layer is within the 10% target (it was 38% to 54% high in C on
Metal2 to Metal5 in run B1).

Setup slack of the 500 worst sign-off endpoints (slow corner, func mode)
against each checkpoint's own slack for the same endpoints:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Mean gap (ns)
     - Largest gap (ns)
     - Endpoints beyond 0.26 ns
     - Endpoint of the largest gap
   * - 4_cts
     - +0.018
     - +0.448
     - 21
     - ``u_rx_release.buffer_read[1]``
   * - 5_grt
     - -0.001
     - -0.462
     - 8
     - ``u_rx_scoreboard.header_accept``
   * - 6_drt
     - -0.019
     - -0.210
     - 0
     - ``scan_out[6]``
   * - 7_final
     - -0.019
     - -0.210
     - 0
     - ``scan_out[6]``

The routed checkpoints hold the 0.26 ns target, and the mean gap is under
0.02 ns at every checkpoint, but single endpoints at the clock tree and at
global route still differ by up to 0.46 ns. They are the release logic beside
the north SRAM band, the receive head and the scoreboard's header check,
whose wires change most between the placement estimate, global routing and
the detailed routes. This figure is therefore not met on the final run, and
it stays in the pending list. The third clock-tree attempt made it worse at
the clock tree (97 endpoints) and was not adopted.
