# ============================================================================
# clock_repair.tcl
# SRAM clocks onto the tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each pin gets a copy of the nearest leaf buffer of the tree that now
# stands below its old clock net. The copy hangs on the same parent net and
# sits at the pin, so the macro sees the register latency.
set buffer_masters {}
set gate_masters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend buffer_masters [get_name $lib_cell]
    } elseif {[get_property $lib_cell is_clock_gate]} {
        lappend gate_masters [get_name $lib_cell]
    }
}

proc leaf_buffers {root_net buffer_masters gate_masters} {
    set leaves {}
    set pending [list [list $root_net ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net driver
        set pending [lrange $pending 1 end]
        set feeds_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $buffer_masters} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $inst]
                    }
                }
            } elseif {[[$inst getMaster] getName] ni $gate_masters} {
                set feeds_registers 1
            }
        }
        if {$feeds_registers && $driver ne ""} {
            lappend leaves $driver
        }
    }
    return $leaves
}

set leaves [dict create]
foreach entry $::sram_clock_pins {
    set net_name [lindex $entry 2]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaf_buffers [$block findNet $net_name] $buffer_masters $gate_masters]
    }
}

set dbu [$block getDbUnitsPerMicron]
set copies 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach buffer [dict get $leaves $net_name] {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 943 "no leaf buffer of $net_name found for $inst_name/$pin_name"
    }
    set parent_net ""
    foreach input [$nearest getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent_net [$input getNet]
        }
    }
    $iterm connect $parent_net
    incr copies
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [list "$inst_name/$pin_name"] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkmacro_$copies -net_name clknet_macro_$copies
    utl::info FLW 944 [format "%s/%s under %s, copy of %s from %.1f um" $inst_name $pin_name \
        [$parent_net getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
