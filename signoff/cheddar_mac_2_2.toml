include = ["signoff/cheddar_mac_125mhz.limits.toml", "signoff/cheddar_mac_tapeout.limits.toml"]
design = "build/release_2_2/source/design.json"

# Release 2.2: release 2.1's RTL with the receive repair of release 2.2 (a
# resync to a base ahead of the head keeps the marks), a new tape-out
# database of the whole block built in one pass of the flow at 125 MHz, in
# release 1.4's outline and pins.
[files]
synth = "build/release_2_2/root/build/synth/cheddar_mac.v"
def = "build/release_2_2/root/build/layout/7_final.def"
gds = "build/release_2_2/fill/final.gds"

# The PDK's views, because the platform's copy gives A_DOUT a max_capacitance
# of "6.4e-14" in pF, which no net can meet.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cheddar_mac_func_125mhz.sdc"]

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

# Release 2.2 drops into release 1.4's place on the chip: its ports, pin
# shapes and order and its outline are release 1.4's final database's.
[frozen]
start = "build/eco_1_4/layout/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
