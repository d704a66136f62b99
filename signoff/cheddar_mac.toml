include = "signoff/cheddar_mac.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cheddar_mac.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cheddar_mac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheddar_mac_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
