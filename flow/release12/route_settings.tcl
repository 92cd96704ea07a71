# ============================================================================
# route_settings.tcl
# Repair settings on global routes
# ============================================================================

# The repair on global routes mends the hold misses that the routed clock
# wires bring, to its own margin and on missing ends only. The flow's
# repair procedure is replaced for this stage.
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
    source $::env(HOLD_REPAIR_TCL)
}
