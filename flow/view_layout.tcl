# ============================================================================
# view_layout.tcl
# Abstract, power netlist and cell list of the final layout
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(VIEW)

write_abstract_lef -bloat_occupied_layers [file dirname $view]/work/abstract.lef
write_verilog -include_pwr_gnd ${view}_power.v

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [list [$master getName] [$master getType]]
}

set report [open ${view}_cells.rpt w]
puts $report [format "%-32s %-18s %8s" Master Type Count]
set total 0
foreach key [lsort -index 0 [dict keys $counts]] {
    lassign $key name type
    puts $report [format "%-32s %-18s %8d" $name $type [dict get $counts $key]]
    incr total [dict get $counts $key]
}
puts $report [format "%-32s %-18s %8d" Total "" $total]
close $report
