# -----------------------------------------------------------------------------
# pfb_top.common.toml    Sign-off settings common to both speed grades
# -----------------------------------------------------------------------------

# Ports that the locked limits leave out: clocks, resets and test ports
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"
load_ff = 15

# Scan chains: 2 ns a side at the functional clock, 20 ns a side in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fft_ready"
modes = ["shift"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fft_*"
modes = ["shift"]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "alarm_*"
modes = ["shift"]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

# Capture in test mode, on the tester's cycle. Every port takes the tester's
# timing: inputs change up to 20 ns after the clock edge and outputs are
# strobed 15 ns before the next.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "smp_*"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fft_ready"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fft_*"
modes = ["capture"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "alarm_*"
modes = ["capture"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_rst_n"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_mode"
modes = ["capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The lane's memories, which the top simulates and times inside each lane
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode both resets bypass their synchronizers through the scan_mode mux; the tester moves them with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in test mode both resets bypass their synchronizers through the scan_mode mux; in capture the tester moves them as inputs of both clocks, timed against each"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, asserted asynchronously, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset from outside, asserted asynchronously, released through the ring's reset synchronizer"

# Register access between the ring and the core: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_crossing.acknowledge", "u_crossing.commit_toggle"]
reason = "request, acknowledge and write-commit toggle of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data", "u_crossing.status_held", "u_crossing.data_held"]
reason = "request payload and response words, held stable while their request or acknowledge is high and taken through two-flop synchronizers two edges after it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

