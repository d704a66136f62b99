# The 125 MHz speed grade of Cheddar-MAC: the core clock at 8.00 ns and the
# register clock, divided by two, at 16.00 ns. Everything else is as in
# cheddar_mac.limits.toml: the same corners, uncertainty, neighbours' port
# delays in nanoseconds, layers, IR drop, cycle counts and outline, so that
# the grade drops into the same place on the chip. Include it with
# cheddar_mac_tapeout.limits.toml for the tape-out database.
kind = "block"
kit = "ihp-sg13g2"
cells = 39000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 16.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# One 256-byte subframe every 34 cycles each way: 7.5 Gb/s at 125 MHz.
[[goal]]
figure = "bench_tx_cycles_per_subframe"
max = 34.0

[[goal]]
figure = "bench_rx_cycles_per_subframe"
max = 34.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_ack_turnaround_cycles"
max = 10

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "die_area_um2"
min = 3.09e6
max = 3.12e6
