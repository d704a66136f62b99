# Spare cells of the tape-out database

# One group beside each unit that holds registers
set spare_units {
    u_tx_aggregator u_tx_window u_tx_mux u_retry_buffer u_ack_generator
    u_rx_deaggregator u_rx_scoreboard u_rx_release u_reorder_buffer u_counters u_regs
}

# Kinds and counts of a group
# Two flops and a half adder make a counter bit or a pipeline stage, the
# XNORs and the NAND4 a four-bit compare, and the AND-OR gates and muxes a
# slice of a read or select mux, as the fixes of releases 1.1 and 1.2 needed.
set spare_group {
    sg13g2_sdfrbpq_1 2
    sg13g2_xor2_1    2
    sg13g2_xnor2_1   4
    sg13g2_nand4_1   1
    sg13g2_a22oi_1   2
    sg13g2_a221oi_1  1
    sg13g2_a21oi_1   2
    sg13g2_o21ai_1   2
    sg13g2_mux2_1    2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_nor3_1    1
    sg13g2_inv_1     2
    sg13g2_buf_2     1
}
