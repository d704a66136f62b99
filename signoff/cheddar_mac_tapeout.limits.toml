# Limits that the tape-out database adds to cheddar_mac.limits.toml, from
# release 1.3 on: the kit's density rules after fill, and timing of scan
# capture cycles, clocked by scan_clk at its 25 MHz test-pin rate.
kind = "block"
kit = "ihp-sg13g2"

[decks]
density = true

[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
