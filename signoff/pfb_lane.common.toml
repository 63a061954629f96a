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
