include = ["signoff/cheddar_mac.limits.toml", "signoff/cheddar_mac_tapeout.limits.toml"]
design = "build/eco_1_4/source/design.json"

# Release 1.4: a metal-only ECO on release 1.3's tape-out database. Spare
# cells of release 1.3 make the fix of design review G9, only the metal
# layers and their fill change, and equivalence compares with the patched
# RTL's synthesized netlist.
[files]
synth = "build/eco_1_4/synth/cheddar_mac.v"
def = "build/eco_1_4/layout/8_eco.def"
gds = "build/eco_1_4/fill/final.gds"

# The PDK's views, because the platform's copy gives A_DOUT a max_capacitance
# of "6.4e-14" in pF, which no net can meet.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cheddar_mac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheddar_mac_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cheddar_mac_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register holds bits 31:16, so those data bits and their byte strobes are ignored"

# Release 1.3's final database, as the chip's base masks hold it, is the
# start. The ECO keeps its ports, pin shapes and order, outline, every
# cell's place and every cell, fillers and decaps included, so that the
# masks below Metal1 stay as they are. Its changes are limited to wires and
# vias on Metal1 to Metal5, so the layers above them are held as well.
[frozen]
start = "build/eco_1_3/layout/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The ECO's own targets, derived in the specification: no cell is added,
# removed, resized or moved, and the router lays again at most four nets for
# each of the 59 whose pins the plan changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 236
