# -----------------------------------------------------------------------------
# extract_views.tcl    Hand-off parasitics of a level by corner
# -----------------------------------------------------------------------------
# The hand-off SPEF is extracted from the final DEF with the technology LEF's
# cut resistances (20 ohm on Via1 to Via4), as the sign-off timing reads the
# layout. The router's database carries the platform's 2 ohm from setRC.tcl
# and the router's patches, which timed the top's crossings up to 134 ps
# apart from sign-off.

source $::env(LEVEL_SETTINGS)
source flow/common/handoff.tcl

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $::env(SPEF_NOMINAL)

# The typical corner takes the rules' nominal capacitance.
set factors $wire_capacitance_factors
dict set factors typ 1.0
write_corner_spefs $::env(SPEF_NOMINAL) $views_out/$::env(DESIGN) $factors
