# -----------------------------------------------------------------------------
# pfb_top.toml    Sign-off of the top level at the 115 MHz grade
# -----------------------------------------------------------------------------

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pfb_top.func.sdc"]
vars = { CLK_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top.shift.sdc"]
vars = { CLK_PERIOD = "8.695" }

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
lib = { slow = "build/views/pfb_lane/pfb_lane_115_slow.lib", typical = "build/views/pfb_lane/pfb_lane_115_typ.lib", fast = "build/views/pfb_lane/pfb_lane_115_fast.lib" }
report = "build/signoff/pfb_lane/report.json"

[files]
synth = "build/pfb_top/synth.v"
def = "build/pfb_top/6_final.def"
gds = "build/pfb_top/6_final.gds"

# The twelve taps that flow/top/pdn.tcl writes to build/pfb_top/power_sources.toml,
# each at the die edge (plan, section 8.9)
[power]
sources.VDD = [["TopMetal2", 529.68, 10.00], ["TopMetal2", 1648.56, 10.00], ["TopMetal2", 2767.44, 10.00], ["TopMetal2", 555.96, 1668.32], ["TopMetal2", 1601.88, 1668.32], ["TopMetal2", 2646.28, 1668.32]]
sources.VSS = [["TopMetal2", 592.68, 10.00], ["TopMetal2", 1708.56, 10.00], ["TopMetal2", 2849.44, 10.00], ["TopMetal2", 486.96, 1668.32], ["TopMetal2", 1520.88, 1668.32], ["TopMetal2", 2555.28, 1668.32]]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The top holds over 10,000 cells, so its decks run the kit's main rules as
# at a release; the extra rules ran on each lane's GDS with the lane's own run.
[decks]
extra_rules = false
density = true

# The project's own power target: 15% below release 1.1's 152.40 mW for the
# top with its four lanes over the workload's peak window (plan, section 10.1)
[[goal]]
figure = "power_mw"
max = 129.5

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

# A south VSS tap moved back behind the VDD bar fails the project's tap rule
[[fault]]
name = "tap_behind_bar"
build = "python3 tests/cases/faults/plant.py tap-behind-bar build/pfb_top/3_place.def"
command = "python3 scripts/check_floorplan.py --level top --settings flow/top/settings.tcl --lane-lef build/pfb_lane/pfb_lane.lef --lane-def build/pfb_lane/6_final.def --lane-settings flow/lane/settings.tcl --supply-taps 3 --def build/pfb_top/3_place.def"
says = "FAIL  supply taps"
needs = ["build/pfb_top/3_place.def", "build/pfb_lane/pfb_lane.lef", "build/pfb_lane/6_final.def"]

# The committed abstract and timing views equal the ones that make views
# builds from the final database
[[rebuilt]]
committed = "views/pfb_top/pfb_top.lef"
built = "build/views/pfb_top/pfb_top.lef"

[[rebuilt]]
committed = "views/pfb_top/pfb_top_*.lib"
built = "build/views/pfb_top/pfb_top_*.lib"
