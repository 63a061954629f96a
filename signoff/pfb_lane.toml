# -----------------------------------------------------------------------------
# pfb_lane.toml    Sign-off of the filter lane at the 115 MHz grade
# -----------------------------------------------------------------------------

include = ["signoff/pfb_lane.limits.toml", "signoff/pfb_lane.common.toml"]
design = "designs/pfb_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/pfb_lane.func.sdc"]
vars = { CLK_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/pfb_lane.shift.sdc"]
vars = { CLK_PERIOD = "8.695" }

# Capture in test mode, on the tester's cycle (clock and port entries in the
# common file)
[[mode]]
name = "capture"
sdc = ["constraints/pfb_lane.capture.sdc"]

# Port budgets: half the period on each side of the lane's boundary, rounded
# up to 0.05 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

# Faults planted in a copy of the project, each caught by one of the
# project's own checks
[[fault]]
name = "capture_register_far"
build = "python3 tests/cases/faults/plant.py move-register build/pfb_lane/3_place.def 'u_bank.captured\\[10\\]' 400000 700000"
command = "python3 scripts/check_floorplan.py --def build/pfb_lane/3_place.def --settings flow/lane/settings.tcl"
says = "FAIL  capture registers"
needs = ["build/pfb_lane/3_place.def"]

[[fault]]
name = "clock_trunk_narrow"
build = "python3 tests/cases/faults/plant.py strip-trunk-rule build/pfb_lane/6_final.def"
command = "python3 scripts/check_clock_trunk.py --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --cell-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --port clk --factor 2 --def build/pfb_lane/6_final.def"
says = "check_clock_trunk: FAIL"
needs = ["build/pfb_lane/6_final.def"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/cases/faults/plant.py tie-scan-input build/pfb_lane/pfb_lane.v"
command = "make scan-shift-lane"
says = "leads from"
needs = ["build/pfb_lane/pfb_lane.v"]

# The committed abstract and timing views equal the ones that make views
# builds from the final database
[[rebuilt]]
committed = "views/pfb_lane/pfb_lane.lef"
built = "build/views/pfb_lane/pfb_lane.lef"

[[rebuilt]]
committed = "views/pfb_lane/pfb_lane_*.lib"
built = "build/views/pfb_lane/pfb_lane_*.lib"

# The kit's density rules are judged at the top, over the filled lanes in
# place. Above a lane, TopMetal2 belongs to the top's supply straps, so the
# lane alone cannot reach TM2.c's 25% (plan section 8.10), and a lane whose
# DRC fails is not taken as a checked block at the top.
[decks]
density = false

# Power window: written by scripts/lane_window.py from tests/cases/lane_workload.hex
# (cycles 1692 to 3100, frames 9 to 19)
[power]
workload = "test=workload"
from_ns = 14718.980
to_ns = 26962.948
