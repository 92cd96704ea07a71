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
set plain_buffers {}
set gate_masters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer]} {
        lappend plain_buffers [get_name $lib_cell]
    }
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
set macro_copies {}
set copy_roots [dict create]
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
    set copy_name [[[$iterm getNet] getFirstOutput] getInst]
    set copy_name [$copy_name getName]
    lappend macro_copies [list $copy_name "$inst_name/$pin_name"]
    dict set copy_roots $copy_name $net_name
}
detailed_placement

# ----------------------------------------------------------------------------
# Level of each SRAM clock copy
# ----------------------------------------------------------------------------

# A copy drives a 25 fF clock pin, several times a leaf's load, and the
# parent net grows by the wire out to it, so the macro tends to see its
# edge later than the registers. Each copy is tried one level nearer the
# root and stays where its late arrival at the slow corner is nearer the
# register mean of its clock.
proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

proc macro_offset {pin_name} {
    set pin [get_pins $pin_name]
    set clock [lindex [get_property $pin clocks] 0]
    expr {[get_property $pin arrival_max_rise] - [register_mean $clock]}
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

set_propagated_clock [all_clocks]
foreach entry $macro_copies {
    lassign $entry copy_name pin_name
    estimate_parasitics -placement
    set offset [macro_offset $pin_name]
    set input [input_iterm [$block findInst $copy_name]]
    set net [$input getNet]
    set driver_term [$net getFirstOutput]
    set upper ""
    if {$driver_term ne "NULL" && [[[$driver_term getInst] getMaster] getName] in $plain_buffers
        && [$net getName] ne [dict get $copy_roots $copy_name]} {
        set upper [input_iterm [$driver_term getInst]]
    }
    if {$upper eq ""} {
        utl::info FLW 945 [format "%s: %+.1f ps, no buffer above" $pin_name $offset]
        continue
    }
    $input disconnect
    $input connect [$upper getNet]
    estimate_parasitics -placement
    set raised [macro_offset $pin_name]
    if {abs($raised) < abs($offset)} {
        utl::info FLW 945 [format "%s: %+.1f ps, raised to %s: %+.1f ps" $pin_name $offset [[$upper getNet] getName] $raised]
    } else {
        $input disconnect
        $input connect $net
        utl::info FLW 945 [format "%s: %+.1f ps, kept (%+.1f ps one level up)" $pin_name $offset $raised]
    }
}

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
