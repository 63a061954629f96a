# -----------------------------------------------------------------------------
# pfb_top.toml    Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/pfb_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pfb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top.shift.sdc"]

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

[files]
synth = "build/pfb_top/synth.v"
def = "build/pfb_top/6_final.def"
gds = "build/pfb_top/6_final.gds"

# The lane's memories, which the top simulates and times inside each lane
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The lane's abstract and timing views, one session a corner
[[macro]]
name = "pfb_lane"
lef = "build/pfb_lane/pfb_lane.lef"
gds = "build/pfb_lane/6_final.gds"
lib = { slow = "build/pfb_lane/pfb_lane_slow.lib", typical = "build/pfb_lane/pfb_lane_typ.lib", fast = "build/pfb_lane/pfb_lane_fast.lib" }

# The six taps a net that flow/top/pdn.tcl writes to build/pfb_top/power_sources.toml
# (on the outline fixed at RTL freeze, 3357.12 x 1678.56 um)
[power]
sources.VDD = [["TopMetal2", 559.68, 10.00], ["TopMetal2", 1678.56, 10.00], ["TopMetal2", 2797.44, 10.00], ["TopMetal2", 516.96, 1643.32], ["TopMetal2", 1550.88, 1643.32], ["TopMetal2", 2585.28, 1643.32]]
sources.VSS = [["TopMetal2", 559.68, 35.00], ["TopMetal2", 1678.56, 35.00], ["TopMetal2", 2797.44, 35.00], ["TopMetal2", 516.96, 1668.32], ["TopMetal2", 1550.88, 1668.32], ["TopMetal2", 2585.28, 1668.32]]

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode both resets bypass their synchronizers through the scan_mode mux; the tester moves them with the clocks stopped"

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

# The top holds over 10,000 cells, so its decks run the kit's main rules as
# at a release; the extra rules ran on each lane's GDS with the lane's own run.
[decks]
extra_rules = false

# Faults planted in a copy of the project, each caught by the bench or by one
# of the project's own checks
[[fault]]
patch = "tests/cases/faults/alarm_three_cycles_late.patch"
fails = "bench"

[[fault]]
name = "alarm_reset_lost"
patch = "tests/cases/faults/alarm_reset_lost.patch"
command = "make xcheck THREADS=4"
says = "alarm_mismatch, alarm_energy, alarm_ecc, alarm_lane unknown"

[[fault]]
name = "capture_register_far"
build = "python3 tests/cases/faults/plant.py move-register build/pfb_top/3_place.def 'u_reorder.captured\\[5\\]' 400000 700000"
command = "python3 scripts/check_floorplan.py --level top --settings flow/top/settings.tcl --lane-lef build/pfb_lane/pfb_lane.lef --lane-def build/pfb_lane/6_final.def --lane-settings flow/lane/settings.tcl --def build/pfb_top/3_place.def"
says = "FAIL  capture registers"
needs = ["build/pfb_top/3_place.def", "build/pfb_lane/pfb_lane.lef", "build/pfb_lane/6_final.def"]

# The committed abstract and timing views equal the ones that make views
# builds from the final database
[[rebuilt]]
committed = "views/pfb_top/pfb_top.lef"
built = "build/views/pfb_top/pfb_top.lef"

[[rebuilt]]
committed = "views/pfb_top/pfb_top_*.lib"
built = "build/views/pfb_top/pfb_top_*.lib"
