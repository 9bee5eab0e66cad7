include = "signoff/fenite_ric.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fenite_ric.v"
def = "build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/fenite_ric/base/6_final.gds"

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fenite_ric.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fenite_ric.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"
