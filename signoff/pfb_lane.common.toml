# -----------------------------------------------------------------------------
# pfb_lane.common.toml    Sign-off settings of the lane common to both grades
# -----------------------------------------------------------------------------

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Capture in test mode, on the tester's cycle: half of it on each side of the
# boundary, as in shift
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The tester inputs that the top's trees bring to the lane: 20 ns at the
# tester and up to 15 ns in the top
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 35.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 35.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_mode"
modes = ["capture"]
input_ns = [0.0, 35.0]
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
