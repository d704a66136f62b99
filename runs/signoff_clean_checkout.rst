Sign-off from a clean checkout
==============================

Run W4 is ``make signoff`` in a fresh clone of commit ``f5d0426``: synthesis
to GDS from committed files, the whole sign-off run, then the project's own
scripts. It took 21 minutes on the machine's cores. The routed DEF came out
byte for byte equal to the one of run B2 in the working tree, so the flow
repeats exactly.

The sign-off command passed every check::

    PASS  drc          3 of 3 items passed, 1159 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two of the project's own scripts failed, so ``make signoff`` exited with an
error and the block is not signed off::

    CLOCK TREE FAIL: func slow: core_clk skew 0.183 ns over 0.15, core_clk insertion delay 1.976 ns over 1.50, reg_clk insertion delay 1.894 ns over 1.50
    4_cts        500    500   +0.018   +0.448    21      0  FAIL  u_rx_release.buffer_read[1]$_SDFFE_PP0P_/D
    5_grt        500    500   -0.001   -0.462     8      0  FAIL  u_rx_scoreboard.header_accept$_SDFFE_PP0P_/D
    6_drt        500    500   -0.019   -0.210     0      0  pass  scan_out[6]
    7_final      500    500   -0.019   -0.210     0      0  pass  scan_out[6]

The other scripts passed: the scan shift through all eight chains, the reset
check of control outputs on the RTL and the final netlist, clock slew (no
clock-path limit is set, worst 200.9 ps at the slow corner on an SRAM capture
gate), TopMetal2 spacing, starting utilization (53.6%) and the wire table
(within 6.6% of OpenRCX on every signal layer).

The worst setup path (func, slow corner) runs from the receive side's answer
flag into the transmit mux's CRC of the ACK frame::

    Startpoint: u_rx_deaggregator.answer$_SDFF_PP0_
    Endpoint: u_tx_mux.crc_state[16]$_DFFE_PP_
                              -0.2600   10.0877   clock uncertainty
                               0.1448   10.2325   clock reconvergence pessimism
                              -0.3377    9.8948   library setup time
                                         9.8948   data required time
                                        -9.3136   data arrival time
                                         0.5812   slack (MET)

The worst hold path (func, fast corner) is a PHY receive input into its port
register::

    Startpoint: phy_rx_data[45] (input port clocked by core_clk)
    Endpoint: u_rx_deaggregator.in_data[45]$_DFF_P_
                               0.0500    0.8220   clock uncertainty
                              -0.0990    0.7230   library hold time
                                         0.7230   data required time
                                        -0.7798   data arrival time
                                         0.0568   slack (MET)

Not checked: DRC density (the run notes it), metal fill, and the hand-off LEF
and Liberty in a consumer.
