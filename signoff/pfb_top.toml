# -----------------------------------------------------------------------------
# pfb_top.toml    Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]

[files]
synth = "build/pfb_top/synth.v"
def = "build/pfb_top/6_final.def"
gds = "build/pfb_top/6_final.gds"

# The six taps a net that flow/top/pdn.tcl writes to build/pfb_top/power_sources.toml
# (on the outline fixed at RTL freeze, 3357.12 x 1678.56 um)
[power]
sources.VDD = [["TopMetal2", 559.68, 10.00], ["TopMetal2", 1678.56, 10.00], ["TopMetal2", 2797.44, 10.00], ["TopMetal2", 516.96, 1643.32], ["TopMetal2", 1550.88, 1643.32], ["TopMetal2", 2585.28, 1643.32]]
sources.VSS = [["TopMetal2", 559.68, 35.00], ["TopMetal2", 1678.56, 35.00], ["TopMetal2", 2797.44, 35.00], ["TopMetal2", 516.96, 1668.32], ["TopMetal2", 1550.88, 1668.32], ["TopMetal2", 2585.28, 1668.32]]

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
