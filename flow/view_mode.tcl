# ============================================================================
# view_mode.tcl
# Constraints of one mode for the final netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The port budgets count from the mean arrival of the built tree, which
# the constraints look up once this is set.
set ::clock_tree_built 1
source constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(VIEW_SDC)
