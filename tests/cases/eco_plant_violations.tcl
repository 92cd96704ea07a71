# ============================================================================
# eco_plant_violations.tcl
# Setup and hold misses planted in a routed layout
# ============================================================================

# Cells of the worst hold paths move to the SLVT flavor and those of the
# worst setup paths to the RVT flavor. Flavors share a footprint and pins,
# so the routing and the parasitics stay valid and the ECO stage meets a
# real miss on an otherwise clean layout.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
dict for {corner spef} $::env(ECO_PARASITICS) {
    read_spef -corner $corner $spef
}

set channel [open $::env(APPROVED_LIST)]
set approved_cells [split [string trim [read $channel]] "\n"]
close $channel

# Cells of a path are swapped one at a time until the worst slack of the
# given kind falls under the bound.
proc swap_path {path suffix kind bound} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach point [get_property $path points] {
        if {[sta::worst_slack $kind] < $bound} {
            break
        }
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        if {[get_property [lindex [get_lib_cells */$master_name] 0] is_sequential]} {
            continue
        }
        regsub {_(R|L|SL)$} $master_name $suffix flavor
        set flavor_master [$db findMaster $flavor]
        if {$flavor ne $master_name && $flavor_master ne "NULL" && $flavor in $::approved_cells} {
            $inst swapMaster $flavor_master
            incr swapped
        }
    }
    return $swapped
}

utl::info FLW 961 "before: setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
# Paths are taken worst first until the miss is about the size that the
# ECO stage is meant for (20 ps of setup, 5 ps of hold).
set hold_swaps 0
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1] {
    incr hold_swaps [swap_path $path _SL -min -5]
}
set setup_swaps 0
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1] {
    incr setup_swaps [swap_path $path _R -max -20]
}
utl::info FLW 962 "$hold_swaps cells of the worst hold paths to SLVT, $setup_swaps of the worst setup paths to RVT"
utl::info FLW 963 "planted: setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
