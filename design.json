{
  "top": "cheddar_mac",
  "files": [
    "rtl/mac_clock_gate.v",
    "rtl/mac_clock_mux.v",
    "rtl/mac_sram_512x64.v",
    "rtl/mac_crc32_d64.v",
    "rtl/mac_crc8_d56.v",
    "rtl/mac_tx_aggregator.v",
    "rtl/mac_retry_buffer.v",
    "rtl/mac_tx_window.v",
    "rtl/mac_tx_mux.v",
    "rtl/mac_rx_deaggregator.v",
    "rtl/mac_rx_scoreboard.v",
    "rtl/mac_reorder_buffer.v",
    "rtl/mac_rx_release.v",
    "rtl/mac_ack_generator.v",
    "rtl/mac_regs.v",
    "rtl/mac_counters.v",
    "rtl/cheddar_mac.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.7, "target_ns": 8.7},
    {"port": "reg_clk", "period_ns": 17.4, "target_ns": 17.4},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cheddar_mac_tb",
    "files": ["model/mac_model.sv", "tb/cheddar_tb_pkg.sv", "tb/cheddar_mac_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=acks",
      "+test=host_stall",
      "+test=resets",
      "+test=reset_cycles",
      "+test=axi",
      "+test=wrap",
      "+test=peer_reset",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mac_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/cheddar_mac_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
