# ============================================================================
# view_model.tcl
# Liberty timing model of one corner and mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 961 "a model is written with one corner loaded, not '$corner'"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name payload_verifier $::env(VIEW_LIB)
