# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew of the routed layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set insertion_max [expr {double($::env(INSERTION_MAX_PS))}]
set skew_max      [expr {double($::env(SKEW_MAX_PS))}]
set macro_max     [expr {double($::env(MACRO_OFFSET_PS))}]

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(LAYOUT_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of the rising edge
proc latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# A sink whose cell drives a clock itself is a clock gate, not a register.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

set report [open $::env(REPORT_FILE) w]
set failures 0
set lines {}

# Every macro clock pin must be reached by a clock, so the pins are listed
# from the cells' own timing arcs before any clock is traced.
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend macro_pins [get_full_name $pin]
    }
}
set clocked_pins {}
lappend lines [format "%-9s %-5s %8s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps macro_ps]

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner {slow fast} {
        set registers {}
        set macros {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[drives_clock $cell]} {
                continue
            }
            set value [latency $pin $clock $corner]
            if {$value eq ""} {
                continue
            }
            if {[get_property $cell is_memory]} {
                lappend macros $value
                lappend clocked_pins [get_full_name $pin]
            } else {
                lappend registers $value
            }
        }
        if {![llength $registers]} {
            lappend lines "FAIL $clock_name $corner: no register latency could be read"
            incr failures
            continue
        }
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set macro_offset 0.0
        foreach value $macros {
            set macro_offset [expr {max($macro_offset, abs($value - $mean))}]
        }
        lappend lines [format "%-9s %-5s %8d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock_name $corner \
            [llength $registers] $low $mean $high [expr {$high - $low}] $macro_offset]
        if {$corner eq "slow" && $mean > $insertion_max} {
            lappend lines [format "FAIL %s: insertion %.1f ps over %.0f" $clock_name $mean $insertion_max]
            incr failures
        }
        if {$high - $low > $skew_max} {
            lappend lines [format "FAIL %s %s: skew %.1f ps over %.0f" $clock_name $corner [expr {$high - $low}] $skew_max]
            incr failures
        }
        if {$macro_offset > $macro_max} {
            lappend lines [format "FAIL %s %s: a macro clock pin %.1f ps from the register mean, over %.0f" \
                $clock_name $corner $macro_offset $macro_max]
            incr failures
        }
    }
}

if {![llength $macro_pins]} {
    lappend lines "FAIL no macro clock pin found"
    incr failures
}
foreach pin $macro_pins {
    if {$pin ni $clocked_pins} {
        lappend lines "FAIL macro clock pin $pin has no clock latency"
        incr failures
    }
}

foreach line $lines {
    puts $line
    puts $report $line
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "clock_report: $verdict"
puts $report "clock_report: $verdict"
close $report
if {$failures} {
    exit 1
}
