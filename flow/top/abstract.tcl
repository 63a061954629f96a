# -----------------------------------------------------------------------------
# abstract.tcl    Abstract LEF and final netlists of the top
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/handoff.tcl

read_lef $::env(LANE_LEF)
read_db $::env(BUILD)/6_final.odb

# Every layer in use is blocked whole over the die apart from the pins, which
# include the supply taps on TopMetal2.
write_abstract_lef -bloat_occupied_layers $views_out/$::env(DESIGN).lef
mark_view $views_out/$::env(DESIGN).lef

# Netlists without and with the supply pins
write_verilog -remove_cells $filler_cells $views_out/$::env(DESIGN).v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $views_out/$::env(DESIGN).pg.v
mark_view $views_out/$::env(DESIGN).v
mark_view $views_out/$::env(DESIGN).pg.v
