# -----------------------------------------------------------------------------
# pfb_lane_130.toml    Sign-off of the filter lane at the 130 MHz grade
# -----------------------------------------------------------------------------

include = ["signoff/pfb_lane.limits.toml", "signoff/pfb_lane.common.toml"]
design = "designs/pfb_lane_130.json"

[[mode]]
name = "func"
sdc = ["constraints/pfb_lane.func.sdc"]
vars = { CLK_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/pfb_lane.shift.sdc"]
vars = { CLK_PERIOD = "7.692" }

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
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 15

# The grade's clock
[[goal]]
figure = "period_ns"
max = 7.692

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
from_ns = 13019.710
to_ns = 23850.046
