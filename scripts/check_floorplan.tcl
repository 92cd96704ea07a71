# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on the layout
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with LAYOUT_DEF, FLOW_CONFIG and
# PLATFORM_DIR in the environment, and CHECK_STAGE floorplan or placed.

foreach name {LAYOUT_DEF FLOW_CONFIG PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan: FAIL, $name is not set or not readable"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {floorplan placed}} {
    puts "check_floorplan: FAIL, CHECK_STAGE must be floorplan or placed"
    exit 1
}
puts "check_floorplan: $stage checks on $::env(LAYOUT_DEF)"

set failures 0
proc fail {text} {
    global failures
    puts "  FAIL  $text"
    incr failures
}
proc pass {text} {
    puts "  ok    $text"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 48.0
set utilization_band   2.0
set edge_clearance     14.0
set chain_count        16
set top_signal_layer   M7
set scan_enable_fanout 64

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set channel [open $::env(FLOW_CONFIG) r]
set config [read $channel]
close $channel
if {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> layer] && $layer eq $top_signal_layer} {
    pass "MAX_ROUTING_LAYER is $layer"
} else {
    fail "MAX_ROUTING_LAYER is not set to $top_signal_layer in $::env(FLOW_CONFIG)"
}

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_of {object} {
    set box [$object getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

if {$stage eq "floorplan"} {
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area_of $inst]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    set width [expr {$core_right - $core_left}]
    set height [expr {$core_top - $core_bottom}]
    if {abs($utilization - $target_utilization) <= $utilization_band} {
        pass [format "utilization %.1f%% (cells, taps and macros over a %.2f x %.2f um core)" $utilization $width $height]
    } else {
        fail [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_band]
    }
    set aspect [expr {$height / $width}]
    if {$aspect >= 1.4 && $aspect <= 1.6} {
        pass [format "core height over width %.2f" $aspect]
    } else {
        fail [format "core height over width %.2f, target 1.5" $aspect]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc by_x {insts} {
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts
}

# Each side lies on the core edge or at least the clearance inside it.
proc edge_ok {inst} {
    global core_left core_bottom core_right core_top edge_clearance
    lassign [box_of $inst] x_min y_min x_max y_max
    foreach gap [list [expr {$x_min - $core_left}] [expr {$y_min - $core_bottom}] \
                     [expr {$core_right - $x_max}] [expr {$core_top - $y_max}]] {
        if {$gap < -0.001 || ($gap > 0.001 && $gap < $edge_clearance - 0.001)} {
            return 0
        }
    }
    return 1
}

proc check_band {master_name band} {
    global core_bottom core_top
    set insts [by_x [macros_of $master_name]]
    if {[llength $insts] != 4} {
        fail "$master_name: [llength $insts] instances, 4 expected"
        return
    }
    set orients [lmap inst $insts {$inst getOrient}]
    if {$orients eq {MY R0 MY R0}} {
        pass "$master_name: two facing pairs, west to east $orients"
    } else {
        fail "$master_name: orientations west to east $orients, expected MY R0 MY R0"
    }
    set placed_well 1
    foreach inst $insts {
        lassign [box_of $inst] x_min y_min x_max y_max
        set flush [expr {$band eq "south" ? abs($y_min - $core_bottom) < 0.001 : abs($y_max - $core_top) < 0.001}]
        if {!$flush} {
            fail "[$inst getName] is not flush with the $band core edge"
            set placed_well 0
        }
        if {![edge_ok $inst]} {
            fail "[$inst getName] lies within the clearance of a core edge"
            set placed_well 0
        }
    }
    if {$placed_well} {
        pass "$master_name: flush with the $band core edge, clear of the others"
    }
}

check_band fakeram_256x128 south
check_band fakeram_256x64 north

set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 2} {
    fail "fakeregfile_128x64: [llength $banks] instances, 2 expected"
}
foreach inst $banks {
    lassign [box_of $inst] x_min y_min x_max y_max
    if {[$inst getOrient] ne "R0" || abs($x_max - $core_right) > 0.001 || ![edge_ok $inst]} {
        fail "[$inst getName]: [$inst getOrient] at x $x_max, expected R0 flush with the east core edge"
    } else {
        pass "[$inst getName]: R0, pins west, on the east edge"
    }
}

# A soft placement blockage must run along every macro pin edge.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_of $blockage]
    }
}
foreach inst [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64] $banks] {
    lassign [box_of $inst] x_min y_min x_max y_max
    set pin_x [expr {[$inst getOrient] eq "MY" ? $x_max : $x_min}]
    set found 0
    foreach box $soft {
        lassign $box b_left b_bottom b_right b_top
        if {min(abs($b_left - $pin_x), abs($b_right - $pin_x)) < 2.0 && $b_bottom <= $y_min + 0.001 && $b_top >= $y_max - 0.001} {
            set found 1
        }
    }
    if {!$found} {
        fail "[$inst getName]: no buffer keep-out along its pin edge"
    }
}
pass "[llength $soft] soft blockages checked against the macro pin edges"

if {$stage eq "placed"} {

    # ----------------------------------------------------------------------------
    # Pins
    # ----------------------------------------------------------------------------

    set die [$block getDieArea]
    set die_left [microns [$die xMin]]
    set die_bottom [microns [$die yMin]]
    set die_right [microns [$die xMax]]
    set die_top [microns [$die yMax]]

    # The nearest die edge to the pin's centre, if within a micron
    proc side_of {bterm} {
        global die_left die_bottom die_right die_top
        lassign [box_of $bterm] x_min y_min x_max y_max
        set x [expr {($x_min + $x_max) / 2}]
        set y [expr {($y_min + $y_max) / 2}]
        set side none
        set nearest 1.0
        foreach {name gap} [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
                                 south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]] {
            if {abs($gap) < $nearest} {
                set side $name
                set nearest [expr {abs($gap)}]
            }
        }
        return $side
    }

    set sides {
        s_axis_*   west
        evt_*      east
        s_axil_*   north
        axil_clk   north
        axil_rst_n north
        clk        south
        rst_n      south
        scan_*     south
    }
    set misplaced 0
    set top_level [[[ord::get_db] getTech] findLayer $top_signal_layer]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        set side [side_of $bterm]
        if {$side ne $expected} {
            incr misplaced
            if {$misplaced <= 10} {
                fail "$name on the $side edge, expected $expected"
            }
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
                    fail "$name has a pin above $top_signal_layer"
                }
            }
        }
    }
    if {$misplaced == 0} {
        pass "every signal pin on its interface's edge, none above $top_signal_layer"
    }

    # ----------------------------------------------------------------------------
    # Scan chains
    # ----------------------------------------------------------------------------

    # Repair builds trees of buffers and of inverter pairs.
    proc is_repeater {inst} {
        regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]
    }

    proc inverts {inst} {
        regexp {^(INV|CKINVDC)x} [[$inst getMaster] getName]
    }

    proc buffer_output {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # The next link of a chain from a net: the flop whose SI it reaches, or
    # the scan output port, through repeaters that repair may have put there.
    # Hold repair of a routed layout strings up to about a dozen of them on
    # one link, so the search goes 32 deep.
    proc next_links {net depth} {
        set found {}
        if {$net eq "NULL" || $depth > 32} {
            return $found
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
                lappend found {*}[next_links [buffer_output $inst] [expr {$depth + 1}]]
            }
        }
        return $found
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }

    set lengths {}
    set on_chain [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} {
            fail "scan_in\[$chain\] missing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set end ""
        set last ""
        while {1} {
            set links [lsearch -all -inline -index 0 [next_links $net 0] flop]
            set ports [lsearch -all -inline -glob -index 1 [next_links $net 0] scan_out*]
            if {[llength $ports] > 0 && [llength $links] == 0} {
                set end [lindex $ports 0 1]
                break
            }
            if {[llength $links] != 1} {
                break
            }
            set inst [lindex $links 0 1]
            if {[dict exists $on_chain [$inst getName]]} {
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (stops after $length flops)"
        }
        if {$last ne "" && [string match *rst_sync* [$last getName]]} {
            fail "chain $chain ends on the synchronizer flop [$last getName]"
        }
        lappend lengths $length
    }
    if {[llength $lengths] == $chain_count} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        set stitched [tcl::mathop::+ {*}$lengths]
        if {$longest - $shortest <= 1 && $stitched == $scan_flops && $stitched > 0} {
            pass "$chain_count chains of $shortest to $longest flops hold all $scan_flops scan flops"
        } else {
            fail "chains hold $stitched of $scan_flops scan flops, lengths $shortest to $longest"
        }
    }

    # Scan enable must reach every SE pin, uninverted, through a tree.
    set scan_enable_pin [$block findBTerm scan_en]
    if {$scan_enable_pin eq "NULL" || [$scan_enable_pin getNet] eq "NULL"} {
        fail "scan_en port or net missing"
        puts "check_floorplan: FAIL, $failures findings"
        exit 1
    }
    set scan_enable [$scan_enable_pin getNet]
    set direct [llength [$scan_enable getITerms]]
    set reached 0
    set inverted 0
    set pending [list [list $scan_enable 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
                if {$parity} {
                    incr inverted
                } else {
                    incr reached
                }
            } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
                lappend pending [list [buffer_output $inst] [expr {$parity ^ [inverts $inst]}]]
            }
        }
    }
    if {$reached == $scan_flops && $inverted == 0 && $direct <= $scan_enable_fanout} {
        pass "scan_en reaches all $reached scan enables through a tree ($direct loads on the port net)"
    } else {
        fail "scan_en reaches $reached of $scan_flops scan enables ($inverted inverted), $direct loads on the port net"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures findings"
    exit 1
}
puts "check_floorplan: PASS"
