# -----------------------------------------------------------------------------
# extract.tcl    Parasitics of the routed lane by corner
# -----------------------------------------------------------------------------

source flow/lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/handoff.tcl

read_db $::env(BUILD)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $::env(SPEF_NOMINAL)

write_corner_spefs $::env(SPEF_NOMINAL) $views_out/$::env(DESIGN) $wire_capacitance_factors
