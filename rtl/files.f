rtl/mac_clock_gate.v
rtl/mac_clock_mux.v
rtl/mac_sram_512x64.v
rtl/mac_crc32_d64.v
rtl/mac_crc8_d56.v
rtl/mac_tx_aggregator.v
rtl/mac_retry_buffer.v
rtl/mac_tx_window.v
rtl/mac_tx_mux.v
rtl/mac_rx_deaggregator.v
rtl/mac_rx_scoreboard.v
rtl/mac_reorder_buffer.v
rtl/mac_rx_release.v
rtl/mac_ack_generator.v
rtl/mac_regs.v
rtl/mac_counters.v
rtl/cheddar_mac.v
