# -----------------------------------------------------------------------------
# pfb_top_eco.toml    Sign-off of the top after the supply tap ECO
# -----------------------------------------------------------------------------

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]

[files]
synth = "build/pfb_top/synth.v"
def = "build/pfb_top_eco/6_final.def"
gds = "build/pfb_top_eco/6_final.gds"

# Only TopMetal2, its TopVia2 cuts and the supply pins may differ from the
# released top. The command compares the wires, vias and fill of each layer
# that "layers" names, so it lists every layer below TopVia2. The supply pins
# change, and "pins" compares the signal pins alone.
[frozen]
start = "build/pfb_top/6_final.def"
layers = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1"]
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pin_order", "outline", "pins"]
reason = "metal-only ECO of release 1.0 that brings every supply tap to the die edge"

# The twelve taps that flow/top/eco_taps.tcl writes to
# build/pfb_top_eco/power_sources.toml
[power]
sources.VDD = [["TopMetal2", 529.68, 10.00], ["TopMetal2", 1648.56, 10.00], ["TopMetal2", 2767.44, 10.00], ["TopMetal2", 555.96, 1668.32], ["TopMetal2", 1601.88, 1668.32], ["TopMetal2", 2646.28, 1668.32]]
sources.VSS = [["TopMetal2", 592.68, 10.00], ["TopMetal2", 1708.56, 10.00], ["TopMetal2", 2849.44, 10.00], ["TopMetal2", 486.96, 1668.32], ["TopMetal2", 1520.88, 1668.32], ["TopMetal2", 2555.28, 1668.32]]

# TopMetal2 spacing and density change here, so the kit's extra rules run
# on the whole top. A release run leaves them out over 10,000 cells.
[decks]
extra_rules = true

# Release 1.0's top, whose taps on the inner bars lie behind the other
# rail's bar, fails the project's tap rule
[[fault]]
name = "taps_behind_bar"
build = "cp build/pfb_top/6_final.def build/pfb_top_eco/6_final.def"
command = "python3 scripts/check_floorplan.py --level top --settings flow/top/settings.tcl --lane-lef build/pfb_lane/pfb_lane.lef --lane-def build/pfb_lane/6_final.def --lane-settings flow/lane/settings.tcl --supply-taps 3 --def build/pfb_top_eco/6_final.def"
says = "FAIL  supply taps"
needs = ["build/pfb_top/6_final.def", "build/pfb_top_eco/6_final.def", "build/pfb_lane/pfb_lane.lef", "build/pfb_lane/6_final.def"]

# The ECO's abstract equals the one that make views builds from its
# database, and its timing views equal release 1.0's committed ones
[[rebuilt]]
committed = "views/pfb_top_eco/pfb_top.lef"
built = "build/views/pfb_top_eco/pfb_top.lef"

[[rebuilt]]
committed = "views/pfb_top/pfb_top_*.lib"
built = "build/views/pfb_top_eco/pfb_top_*.lib"
