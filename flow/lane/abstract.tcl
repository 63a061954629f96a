# -----------------------------------------------------------------------------
# abstract.tcl    Abstract LEF and final netlists of the lane
# -----------------------------------------------------------------------------

source flow/lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/handoff.tcl

read_db $::env(BUILD)/6_final.odb

# Every layer that the lane uses is blocked whole over its outline, TopMetal1
# too, apart from the pins. TopMetal2 stays free for the top's straps, which
# land on the TopMetal1 supply pins.
write_abstract_lef -bloat_occupied_layers $views_out/$::env(DESIGN).lef
mark_view $views_out/$::env(DESIGN).lef

# Netlists without and with the supply pins
write_verilog -remove_cells $filler_cells $views_out/$::env(DESIGN).v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $views_out/$::env(DESIGN).pg.v
mark_view $views_out/$::env(DESIGN).v
mark_view $views_out/$::env(DESIGN).pg.v
