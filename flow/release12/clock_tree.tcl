# ============================================================================
# clock_tree.tcl
# Clock network set-up ahead of the tree builder, release 1.2
# ============================================================================

set block [ord::get_db_block]

# Tool settings kept in the database
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
    source $::env(LAYOUT_TOOL_TCL)
}

# The platform prices clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 and M5 has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which reaches them
# far earlier than the registers. Their clock pins are taken off here and
# hung on the register tree once it stands. The timer runs once first, so
# that the clock network is known.
report_checks -path_delay max -group_path_count 1 > /dev/null
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 941 "[llength $::sram_clock_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------

# A gate is moved to the centre of the registers that it clocks, so that
# its branch is short and the enable carries the distance instead.
set gate_masters {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_clock_gate]} {
        lappend gate_masters [get_name $lib_cell]
    }
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
        continue
    }
    set gated_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set gated_net [$iterm getNet]
        }
    }
    if {$gated_net eq ""} {
        continue
    }
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    foreach sink [$gated_net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        lassign [[$sink getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    $inst setLocation [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 942 "$moved clock gates moved to their registers"
detailed_placement
