# ============================================================================
# eco.tcl
# Last repairs of the release 1.2 layout from sign-off parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

# The 1.1 abstract gives clk and axil_clk USE CLOCK, and 1.2 keeps it.
foreach port {clk axil_clk} {
    [$block findBTerm $port] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# ECO_PARASITICS pairs each flow corner with the SPEF that sign-off
# extracted for it from the routed DEF.
dict for {corner spef} $::env(ECO_PARASITICS) {
    read_spef -corner $corner $spef
}

proc violations {} {
    list setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

set drc_markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set drc_markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

set before [violations]
utl::info FLW 951 "before: $before, router markers $drc_markers"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The ECO times with sign-off's own parasitics. Setup is repaired to the
# +30 ps goal of release 1.2 with 2 ps for the new wires, and hold to 3 ps
# on the ends that miss it only, with the hold repair's own delay cell.
set hold_margin  3
set setup_margin 32
set needs_repair [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < 0
                         || [dict get $before slew] > 0 || [dict get $before capacitance] > 0}]

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

proc repair_layout {needs_repair setup_margin hold_margin} {
    set block [ord::get_db_block]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    if {$needs_repair} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        set ::env(HOLD_SLACK_MARGIN) $hold_margin
        source $::env(HOLD_REPAIR_TCL)
    }

    # Cells that stand keep their places; only new and resized cells move.
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or moved are routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 953 "[dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    utl::info FLW 954 "after, on the router's extraction: [violations]"
}

if {!$needs_repair && $drc_markers == 0} {
    utl::info FLW 952 "nothing to mend, the routed layout is kept as it is"
} else {
    repair_layout $needs_repair $setup_margin $hold_margin
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
