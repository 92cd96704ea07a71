# ============================================================================
# views.tcl
# Abstract and timing model of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 961 "views are written one corner a session, not for '$corner'"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's own latency, and the source latency is
# left to the top level.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name payload_verifier_$corner $::env(VIEWS_DIR)/payload_verifier_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/payload_verifier.lef
}
