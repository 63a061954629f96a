# -----------------------------------------------------------------------------
# pfb_top_130.toml    Sign-off of the top level at the 130 MHz grade
# -----------------------------------------------------------------------------

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]
design = "designs/pfb_top_130.json"

[[mode]]
name = "func"
sdc = ["constraints/pfb_top.func.sdc"]
vars = { CLK_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top.shift.sdc"]
vars = { CLK_PERIOD = "7.692" }

# Capture in test mode, on the tester's cycle (clock and port entries in the
# common file)
[[mode]]
name = "capture"
sdc = ["constraints/pfb_top.capture.sdc"]

# The lane's abstract, its hand-off timing views of this grade, one session a
# corner, and the lane's run at this grade, which gives each lane's power
[[macro]]
name = "pfb_lane"
lef = "build/pfb_lane/pfb_lane.lef"
gds = "build/pfb_lane/6_final.gds"
lib = { slow = "build/views/pfb_lane/pfb_lane_130_slow.lib", typical = "build/views/pfb_lane/pfb_lane_130_typ.lib", fast = "build/views/pfb_lane/pfb_lane_130_fast.lib" }
report = "build/signoff/pfb_lane_130/report.json"

# The one layout of both grades
[files]
synth = "build/pfb_top/synth.v"
def = "build/pfb_top/6_final.def"
gds = "build/pfb_top/6_final.gds"

[power]
sources.VDD = [["TopMetal2", 529.68, 10.00], ["TopMetal2", 1648.56, 10.00], ["TopMetal2", 2767.44, 10.00], ["TopMetal2", 555.96, 1668.32], ["TopMetal2", 1601.88, 1668.32], ["TopMetal2", 2646.28, 1668.32]]
sources.VSS = [["TopMetal2", 592.68, 10.00], ["TopMetal2", 1708.56, 10.00], ["TopMetal2", 2849.44, 10.00], ["TopMetal2", 486.96, 1668.32], ["TopMetal2", 1520.88, 1668.32], ["TopMetal2", 2555.28, 1668.32]]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[decks]
extra_rules = false
density = true

# The grade's clock
[[goal]]
figure = "period_ns"
max = 7.692

# The 115 MHz grade's power target at the same energy a cycle:
# 129.5 mW x 130 / 115 (plan, section 10.1)
[[goal]]
figure = "power_mw"
max = 146.4
