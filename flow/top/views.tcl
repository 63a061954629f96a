# -----------------------------------------------------------------------------
# views.tcl    Timing view of the routed top at one corner
# -----------------------------------------------------------------------------
# One corner is loaded a session: with more, every view takes the slow
# corner's clock-to-output. The lanes are timed by their views of the same
# corner.

set corner          $::env(CORNER)
set library_corners [list $corner]

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/handoff.tcl

read_db $::env(BUILD)/6_final.odb

# The SDC holds no set_driving_cell, which the model would count into every
# arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min
# Hand-off views carry the speed grade in their name
set view_name $::env(DESIGN)_$corner
if {[info exists ::env(VIEW_NAME)]} {
    set view_name $::env(VIEW_NAME)
}
write_timing_model -library_name $view_name -cell_name $::env(DESIGN) $views_out/$view_name.lib
mark_view $views_out/$view_name.lib
