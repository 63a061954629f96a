# -----------------------------------------------------------------------------
# pfb_lane.toml    Sign-off configuration of the filter lane
# -----------------------------------------------------------------------------

include = "signoff/pfb_lane.limits.toml"
design = "designs/pfb_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/pfb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_lane.shift.sdc"]

# Port budgets: half the period on each side of the lane's boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

[files]
synth = "build/pfb_lane/synth.v"
def = "build/pfb_lane/6_final.def"
gds = "build/pfb_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# The top's memories, which the lane's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
