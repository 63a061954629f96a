# -----------------------------------------------------------------------------
# pfb_top_drc.toml    The top's final GDS against the kit's extra DRC rules
# -----------------------------------------------------------------------------
# The top holds over 10,000 cells, so its own configuration runs the kit's
# main rules (as a release run does) to keep whole runs short. This
# configuration reads the same layout and is run for its drc check alone:
#     signoff run signoff/pfb_top_drc.toml --only drc --out build/signoff/pfb_top_drc
# (make drc-extra-top). The lanes and SRAMs are black boxes here as in every
# top run; each lane's GDS meets the extra rules in the lane's own run.

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]
design = "design.json"
name = "pfb_top_drc"

[[mode]]
name = "func"
sdc = ["constraints/pfb_top.func.sdc"]
vars = { CLK_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top.shift.sdc"]
vars = { CLK_PERIOD = "8.695" }

# The lane's abstract and timing views, one session a corner, and the lane's run
[[macro]]
name = "pfb_lane"
lef = "build/pfb_lane/pfb_lane.lef"
gds = "build/pfb_lane/6_final.gds"
lib = { slow = "build/pfb_lane/pfb_lane_slow.lib", typical = "build/pfb_lane/pfb_lane_typ.lib", fast = "build/pfb_lane/pfb_lane_fast.lib" }
report = "build/signoff/pfb_lane/report.json"

[files]
synth = "build/pfb_top/synth.v"
def = "build/pfb_top/6_final.def"
gds = "build/pfb_top/6_final.gds"

[decks]
extra_rules = true
