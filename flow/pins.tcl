# ============================================================================
# pins.tcl
# Pin sides and ranges by interface
# ============================================================================

# Edges are the die's; ranges follow the placed macros. The payload and
# event pins are centred on the middle band, between the SRAM bands.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

set middle_bottom 0.0
set middle_top $die_top
set event_bottom 0.0
set event_top $die_top
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    switch -- $master {
        fakeram_256x128 {
            set middle_bottom [expr {max($middle_bottom, $y_max)}]
        }
        fakeram_256x64 {
            set middle_top [expr {min($middle_top, $y_min)}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    if {$y_max <= ($middle_bottom + $middle_top) / 2} {
        set event_bottom [expr {max($event_bottom, $y_max)}]
    } else {
        set event_top [expr {min($event_top, $y_min)}]
    }
}
if {$event_bottom == 0.0 || $event_top == $die_top} {
    set event_bottom $middle_bottom
    set event_top $middle_top
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_of {s_axis_*}] \
    -region [format "left:%.2f-%.2f" $middle_bottom $middle_top]
set_io_pin_constraint -pin_names [ports_of {evt_*}] \
    -region [format "right:%.2f-%.2f" $event_bottom $event_top]
set_io_pin_constraint -pin_names [ports_of {s_axil_* axil_clk axil_rst_n}] \
    -region "top:*"
set_io_pin_constraint -pin_names [ports_of {clk rst_n scan_en scan_in* scan_out*}] \
    -region "bottom:*"
