# ============================================================================
# clock_repair.tcl
# SRAM clocks, clock balance, scan order, then repair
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
# Arrival of each SRAM clock copy
# ----------------------------------------------------------------------------

# Each macro has a stated arrival at SS against the register mean of its
# clock (macro_clocks.tsv). Its copy is moved up the tree, one level at a
# time, and stays on the level whose arrival lies nearest that aim.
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

set aims [dict create]
set channel [open $::env(MACRO_CLOCKS) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict set aims [lindex $line 0] [lindex $line 1]
}
close $channel

# A copy's input moves up the tree while its arrival lies later than the
# aim, and ends on the level nearest the aim. measure gives the arrival.
proc raise_copy {copy_name aim root_net plain_buffers measure} {
    set input [input_iterm [[ord::get_db_block] findInst $copy_name]]
    estimate_parasitics -placement
    set best_net [$input getNet]
    set best [{*}$measure]
    set first $best
    while {$best > $aim} {
        set net [$input getNet]
        set driver_term [$net getFirstOutput]
        if {$driver_term eq "NULL" || [[[$driver_term getInst] getMaster] getName] ni $plain_buffers
            || [$net getName] eq $root_net} {
            break
        }
        set upper [input_iterm [$driver_term getInst]]
        $input disconnect
        $input connect [$upper getNet]
        estimate_parasitics -placement
        set offset [{*}$measure]
        if {abs($offset - $aim) < abs($best - $aim)} {
            set best $offset
            set best_net [$upper getNet]
        }
        if {$offset < $aim} {
            break
        }
    }
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    list $first $best [$best_net getName]
}

set_propagated_clock [all_clocks]
foreach entry $macro_copies {
    lassign $entry copy_name pin_name
    set inst_name [string map {\\ ""} [lindex [split $pin_name /] 0]]
    if {![dict exists $aims $inst_name]} {
        utl::error FLW 946 "no stated clock arrival for $inst_name"
    }
    set aim [dict get $aims $inst_name]
    lassign [raise_copy $copy_name $aim [dict get $copy_roots $copy_name] $plain_buffers [list macro_offset $pin_name]] \
        first best net_name
    utl::info FLW 945 [format "%s: %+.1f ps on the leaf, %+.1f ps on %s, aim %+.1f ps" $pin_name $first $best \
        $net_name $aim]
}
detailed_placement

# ----------------------------------------------------------------------------
# Input registers ahead of the mean
# ----------------------------------------------------------------------------

# Input budgets count from the mean register arrival with a minimum delay
# of 0, and the derates on the reference's early and the register's late
# clock leave an input register clocked at the mean about 12 ps short of
# hold at FF. The payload input registers get leaf buffers of their own,
# placed so that their mean arrival at SS lies INPUT_CLOCK_OFFSET_PS off
# the mean of all registers, which the 40 ps bound on the spread of
# register arrivals at SS leaves room for.
proc input_register {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match s_axis_* [$bterm getName]]} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
    return 0
}

proc group_offset {pins mean} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins] - $mean}
}

# The tree's levels lie about 20 ps apart at SS, so each level from the
# leaf's parent to the root is tried with no, one and two delay buffers
# ahead of the copy, and the copy ends where its registers lie nearest the
# aim.
proc place_copy {copy aim plain_buffers measure delay_name} {
    set block [ord::get_db_block]
    set input [input_iterm $copy]
    set nets {}
    set net [$input getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $plain_buffers} {
            break
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
    estimate_parasitics -placement
    set first [{*}$measure]
    set best ""
    foreach net $nets {
        for {set delays 0} {$delays <= 2} {incr delays} {
            set chain [delay_chain $input $net $delays $delay_name]
            estimate_parasitics -placement
            set offset [{*}$measure]
            if {$best eq "" || abs($offset - $aim) < abs([lindex $best 0] - $aim)} {
                set best [list $offset $net $delays]
            }
            undo_chain $input $net $chain
        }
        if {$offset < $aim - 20} {
            break
        }
    }
    lassign $best offset net delays
    delay_chain $input $net $delays $delay_name
    estimate_parasitics -placement
    list $first [{*}$measure] [$net getName] $delays
}

# Hangs an input pin on a net behind a chain of delay buffers
proc delay_chain {input net count name} {
    set block [ord::get_db_block]
    $input disconnect
    $input connect $net
    set chain {}
    for {set index 1} {$index <= $count} {incr index} {
        set pin_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] \
            -buffer_name ${name}_$index -net_name ${name}_net_$index]
        lappend chain [$input getNet]
    }
    return $chain
}

proc undo_chain {input net chain} {
    foreach chain_net $chain {
        set driver [$chain_net getFirstOutput]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $chain_net
    }
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {$::env(INPUT_CLOCK_OFFSET_PS) ne "" && [string match SDFH* [[$inst getMaster] getName]]
        && [input_register $inst]} {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
set input_aim $::env(INPUT_CLOCK_OFFSET_PS)
set clk_mean [register_mean [get_clocks clk]]
set group_index 0
set moved 0
dict for {leaf_name insts} $groups {
    set leaf_net [$block findNet $leaf_name]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set parent_net [[input_iterm $leaf] getNet]
    set pins {}
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $insts {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $parent_net
        lappend pins "[$inst getName]/CLK"
        lassign [$inst getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    incr group_index
    set count [llength $insts]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $pins] \
        -location [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]] \
        -buffer_name clkinput_$group_index -net_name clknet_input_$group_index
    set copy [[[[lindex $insts 0] findITerm CLK] getNet] getFirstOutput]
    lassign [place_copy [$copy getInst] $input_aim $plain_buffers [list group_offset $pins $clk_mean] \
        clkinput_delay_$group_index] first best net_name delays
    utl::info FLW 948 [format "%d input registers of %s: %+.1f ps, %+.1f ps on %s with %d delay buffers, aim %+.1f ps" \
        $count $leaf_name $first $best $net_name $delays $input_aim]
    incr moved $count
}
utl::info FLW 949 "$moved input registers on [dict size $groups] leaf buffers of their own"
detailed_placement

# ----------------------------------------------------------------------------
# axil_clk against clk
# ----------------------------------------------------------------------------

# The axil_clk tree is far smaller than the clk tree and so reaches its
# registers earlier. Buffers at its root delay it to the stated offset from
# the clk register mean at SS.
set axil_aim $::env(AXIL_CLOCK_OFFSET_PS)
set axil_port [$block findBTerm axil_clk]
set delay_master BUFx4_ASAP7_75t_L
estimate_parasitics -placement
set clk_mean [register_mean [get_clocks clk]]
set axil_offset [expr {[register_mean [get_clocks axil_clk]] - $clk_mean}]
set first_offset $axil_offset
set location [$axil_port getBBox]
set port_x [expr {double([$location xMin] + [$location xMax]) / 2 / $dbu}]
set port_y [expr {double([$location yMin] + [$location yMax]) / 2 / $dbu}]
set delays 0
while {$delays < 16} {
    set net [$axil_port getNet]
    set step [expr {$delays ? $last_step : 15.0}]
    if {$axil_offset > $axil_aim - $step / 2} {
        break
    }
    incr delays
    insert_buffer -buffer_cell $delay_master -net [get_nets [$net getName]] \
        -location [list $port_x [expr {$port_y - 2.0 * $delays}]] \
        -buffer_name axil_clk_delay_$delays -net_name axil_clk_delay_net_$delays
    estimate_parasitics -placement
    set clk_mean [register_mean [get_clocks clk]]
    set offset [expr {[register_mean [get_clocks axil_clk]] - $clk_mean}]
    set last_step [expr {$offset - $axil_offset}]
    set axil_offset $offset
}

# One buffer of the chain is about 25 ps at SS, so one more is tried in
# each size, and the chain ends with whichever lies nearest the aim.
set best [list $axil_offset ""]
set net [$axil_port getNet]
foreach size {2 4 6f 8 12f 16f} {
    set master BUFx${size}_ASAP7_75t_L
    set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
        -location [list $port_x [expr {$port_y - 2.0 * ($delays + 1)}]] \
        -buffer_name axil_clk_trim -net_name axil_clk_trim_net]
    estimate_parasitics -placement
    set offset [expr {[register_mean [get_clocks axil_clk]] - [register_mean [get_clocks clk]]}]
    if {abs($offset - $axil_aim) < abs([lindex $best 0] - $axil_aim)} {
        set best [list $offset $master]
    }
    set trim [$block findInst [get_full_name $buffer]]
    set trim_net [[$trim findITerm Y] getNet]
    foreach iterm [$trim_net getITerms] {
        if {[$iterm getInst] ne $trim} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
}
lassign $best axil_offset master
if {$master ne ""} {
    incr delays
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
        -location [list $port_x [expr {$port_y - 2.0 * $delays}]] \
        -buffer_name axil_clk_delay_$delays -net_name axil_clk_delay_net_$delays
    estimate_parasitics -placement
    set axil_offset [expr {[register_mean [get_clocks axil_clk]] - [register_mean [get_clocks clk]]}]
}
utl::info FLW 947 [format "axil_clk: %+.1f ps from clk, %d delay buffers, %+.1f ps (aim %+.1f)" \
    $first_offset $delays $axil_offset $axil_aim]
detailed_placement

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source $::env(SCAN_ORDER_TCL)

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

# Hold is repaired to the stated margin only, on the ends that miss it,
# with the approved buffer that gives the most delay for its area.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(HOLD_REPAIR_TCL)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
