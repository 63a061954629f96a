# -----------------------------------------------------------------------------
# pfb_top_eco_gates.toml    Gate-level runs of the ECO's row-write tests
# -----------------------------------------------------------------------------
# The sign-off command simulates a configuration's own bench at gate level,
# not a second bench. This configuration names the ECO's layout with the
# bench patch's copy of the testbench as its bench and the two runs that the
# patch adds or changes, and make gatesim-eco runs its gatesim check alone.

include = ["signoff/pfb_top.limits.toml", "signoff/pfb_top.common.toml"]
design = "designs/pfb_top_eco_gates.json"
name = "pfb_top_eco_gates"

[files]
synth = "build/pfb_top_eco/synth.v"
def = "build/pfb_top_eco/6_final.def"
gds = "build/pfb_top_eco/6_final.gds"
