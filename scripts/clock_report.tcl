# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew of the routed layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set insertion_max [expr {double($::env(INSERTION_MAX_PS))}]
set skew_max      [expr {double($::env(SKEW_MAX_PS))}]

# ----------------------------------------------------------------------------
# Release bounds
# ----------------------------------------------------------------------------

# Each bound is judged only when its variable is set, so that a run
# without them reports exactly as before.
proc bound {name {default ""}} {
    if {![info exists ::env($name)]} {
        return $default
    }
    if {![string is double -strict $::env($name)]} {
        puts "clock_report: FAIL, $name is not a number: $::env($name)"
        exit 1
    }
    expr {double($::env($name))}
}

set spread_max       [bound SPREAD_MAX_PS]
set insertion_match  [bound INSERTION_MATCH_PS]
set insertion_offset [bound INSERTION_OFFSET_PS 0.0]
set macro_tolerance  [bound MACRO_ARRIVAL_TOLERANCE_PS]
set matched_clocks   {axil_clk clk}

# Stated SRAM clock offsets, one "INSTANCE OFFSET_PS REASON" line each.
# Escapes in instance names are dropped on both sides of the comparison.
set macro_arrivals ""
set stated [dict create]
if {[info exists ::env(MACRO_ARRIVALS)]} {
    set macro_arrivals $::env(MACRO_ARRIVALS)
    if {$macro_tolerance eq ""} {
        puts "clock_report: FAIL, MACRO_ARRIVALS is set without MACRO_ARRIVAL_TOLERANCE_PS"
        exit 1
    }
    if {[catch {open $macro_arrivals} channel]} {
        puts "clock_report: FAIL, $macro_arrivals can't be read"
        exit 1
    }
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match #* [lindex $words 0]]} {
            continue
        }
        set instance [string map {\\ ""} [lindex $words 0]]
        if {[llength $words] < 3 || ![string is double -strict [lindex $words 1]]} {
            puts "clock_report: FAIL, $macro_arrivals line $number is not INSTANCE OFFSET_PS REASON: $line"
            exit 1
        }
        if {[dict exists $stated $instance]} {
            puts "clock_report: FAIL, $macro_arrivals line $number states $instance again"
            exit 1
        }
        dict set stated $instance [expr {double([lindex $words 1])}]
    }
    close $channel
    if {![dict size $stated]} {
        puts "clock_report: FAIL, $macro_arrivals states no macro"
        exit 1
    }
} else {
    set macro_max [expr {double($::env(MACRO_OFFSET_PS))}]
}
set extended [expr {$spread_max ne "" || $insertion_match ne "" || $macro_arrivals ne ""}]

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
set layout_macros {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
        lappend macro_pins [get_full_name $pin]
        set instance [string map {\\ ""} [get_full_name $cell]]
        if {$instance ni $layout_macros} {
            lappend layout_macros $instance
        }
    }
}
set clocked_pins {}
set macro_latency [dict create]
set register_mean [dict create]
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
                dict set macro_latency $clock_name [string map {\\ ""} [get_full_name $cell]] $corner $value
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
        dict set register_mean $clock_name $corner $mean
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
        if {$corner eq "slow" && $spread_max ne "" && $high - $low > $spread_max} {
            lappend lines [format "FAIL %s %s: register arrival spread %.1f ps over %.0f" \
                $clock_name $corner [expr {$high - $low}] $spread_max]
            incr failures
        }
        if {$macro_arrivals eq "" && $macro_offset > $macro_max} {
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

# ----------------------------------------------------------------------------
# Insertion match and stated macro offsets
# ----------------------------------------------------------------------------

# A value of a nested dictionary in ps with one decimal, or - if absent
proc figure {dictionary args} {
    if {![dict exists $dictionary {*}$args]} {
        return -
    }
    format %.1f [dict get $dictionary {*}$args]
}

if {$extended} {
    lappend lines "" [format "%-9s %14s %14s" clock slow_mean_ps fast_mean_ps]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        lappend lines [format "%-9s %14s %14s" $clock_name \
            [figure $register_mean $clock_name slow] [figure $register_mean $clock_name fast]]
    }
}

if {$insertion_match ne ""} {
    lassign $matched_clocks late early
    if {![dict exists $register_mean $late slow] || ![dict exists $register_mean $early slow]} {
        lappend lines "FAIL insertion match: no slow register mean of $late or $early"
        incr failures
    } else {
        set offset [expr {[dict get $register_mean $late slow] - [dict get $register_mean $early slow]}]
        lappend lines [format "insertion %s - %s at slow: %.1f ps, stated %.1f, within %.0f" \
            $late $early $offset $insertion_offset $insertion_match]
        if {abs($offset - $insertion_offset) > $insertion_match} {
            lappend lines [format "FAIL insertion %s - %s: %.1f ps at slow, %.1f ps from the stated %.1f, over %.0f" \
                $late $early $offset [expr {$offset - $insertion_offset}] $insertion_offset $insertion_match]
            incr failures
        }
    }
}

if {$macro_arrivals ne ""} {
    lappend lines "" [format "%-40s %-9s %9s %13s %13s" macro clock stated_ps slow_offset_ps fast_offset_ps]
    foreach instance $layout_macros {
        if {![dict exists $stated $instance]} {
            lappend lines "FAIL macro $instance has no stated offset in $macro_arrivals"
            incr failures
            continue
        }
        set expected [dict get $stated $instance]
        dict for {clock_name latencies} $macro_latency {
            if {![dict exists $latencies $instance]} {
                continue
            }
            set offsets [dict create]
            foreach corner {slow fast} {
                if {[dict exists $latencies $instance $corner] && [dict exists $register_mean $clock_name $corner]} {
                    dict set offsets $corner \
                        [expr {[dict get $latencies $instance $corner] - [dict get $register_mean $clock_name $corner]}]
                }
            }
            lappend lines [format "%-40s %-9s %9.1f %13s %13s" $instance $clock_name $expected \
                [figure $offsets slow] [figure $offsets fast]]
            if {![dict exists $offsets slow]} {
                lappend lines "FAIL macro $instance: no slow offset from the $clock_name register mean"
                incr failures
                continue
            }
            set slow_offset [dict get $offsets slow]
            if {abs($slow_offset - $expected) > $macro_tolerance} {
                lappend lines [format "FAIL macro %s: clock offset %.1f ps at slow, %.1f ps from its stated %.1f, over %.0f" \
                    $instance $slow_offset [expr {$slow_offset - $expected}] $expected $macro_tolerance]
                incr failures
            }
        }
    }
    foreach instance [dict keys $stated] {
        if {$instance ni $layout_macros} {
            lappend lines "FAIL stated macro $instance is not a macro of the layout"
            incr failures
        }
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
