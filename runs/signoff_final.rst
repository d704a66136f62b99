Sign-off of the final layout
============================

Run W5 is ``make signoff`` in a fresh clone of commit ``24b81a4``, the first
commit whose global-route stage repairs on the placement estimate (run B4).
It rebuilt the block from committed files, ran the whole sign-off and then
the project's own scripts. The sign-off command passed 29 checks and failed
one::

    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.37484, recorded as 0.58123 (within 0.174)
    SIGNOFF FAIL cheddar_mac (not signed off): 29 passed; failed: record

The setup slack moved by more than 2% of the period because repair at global
route no longer upsizes cells against false slack, as the record of run B4
explains. Run W6 therefore ran the whole sign-off again on the same build with
``--record``, and ``runs/signoff.csv`` holds its figures.

Run W6 (the same build, 24 minutes) passed every check; with ``--record`` the
record check writes the figures instead of comparing them::

    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheddar_mac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts on the W5 build::

    SCAN CHAINS PASS: 3482 flops on 8 chains
    SCAN SHIFT PASS: 8 chains shifted through
    RESET OUTPUTS PASS: 13 control ports known for 256 cycles after reset
    TOPMETAL2 PASS: 54 TopMetal2 shapes, 54 wider than 5.0 um, none within 5.0 um of another over 50.0 um
    UTILIZATION PASS: 53.6% at the start, 19430 cells and 8 macros on 2943539 um2 of core, target 54% +- 3
    LAYER RC PASS: 5 layers within 10.0% of OpenRCX on 25512 routed nets
    SLACK CORRELATION PASS: 4 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    CLOCK TREE FAIL: func slow: core_clk skew 0.203 ns over 0.15, core_clk insertion delay 1.993 ns over 1.50, reg_clk insertion delay 1.909 ns over 1.50

The reset check passed on the RTL and on the final netlist. Clock slew, with
no clock-path limit in the constraints, peaked at 194.3 ps at the slow corner
on the first clock buffer behind a gate, and at 135.6 ps at typical. The
clock-tree miss stays in the pending list after three attempts, so
``make signoff`` fails and the block is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow (ns)
     - +0.375
   * - Hold slack, func, fast (ns)
     - +0.040
   * - Setup slack, shift, slow (ns)
     - +16.09
   * - Clock skew / port skew (ns)
     - 0.186 / 0.097
   * - Clock-pin slew at typical (ps)
     - 51.0
   * - Power on the workload (mW)
     - 31.38
   * - Static IR drop
     - 0.030% (0.36 mV)
   * - Placed cells / cell area (um²)
     - 24,808 / 434,066
   * - Utilization placed
     - 55.5%
   * - Wire length (m)
     - 1.857

The worst setup path (func, slow corner) still runs from the receive side's
answer flag into the transmit mux's CRC of the ACK frame::

    Startpoint: u_rx_deaggregator.answer$_SDFF_PP0_
    Endpoint: u_tx_mux.crc_state[20]$_DFFE_PP_
                                         9.5159   data arrival time
                                         0.3748   slack (MET)

The worst hold path (func, fast corner) runs from a reorder-buffer capture
register into the release's output buffer::

    Startpoint: u_reorder_buffer.g_bank[2].u_sram.capture[37]$_DFF_P_
    Endpoint: u_rx_release.g_entry[1].entry[11]$_DFF_P_
                                         0.0397   slack (MET)

Not checked: DRC density (the run notes it), metal fill, and the hand-off LEF
and Liberty in a consumer.
