# ============================================================================
# hold_buffers.tcl
# Hold buffers of the routed layout by path kind
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------

# Counts of an earlier layout, one "kind count" row per kind and a total
set baseline {}
if {[info exists ::env(HOLD_BUFFERS_BASELINE)]} {
    set baseline_file $::env(HOLD_BUFFERS_BASELINE)
    if {[catch {open $baseline_file} channel]} {
        puts "hold_buffers: FAIL, baseline $baseline_file can't be read"
        exit 1
    }
    set baseline [dict create]
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match #* [lindex $words 0]] || [lindex $words 0] eq "kind"} {
            continue
        }
        if {[llength $words] < 2 || ![string is integer -strict [lindex $words 1]]} {
            puts "hold_buffers: FAIL, unread line in $baseline_file: $line"
            exit 1
        }
        dict set baseline [lindex $words 0] [lindex $words 1]
    }
    close $channel
    foreach kind {sram crossing scan other unknown total} {
        if {![dict exists $baseline $kind]} {
            puts "hold_buffers: FAIL, $baseline_file has no $kind count"
            exit 1
        }
    }
}

if {[info exists ::env(HOLD_BUFFERS_MAX)] && ![string is integer -strict $::env(HOLD_BUFFERS_MAX)]} {
    puts "hold_buffers: FAIL, HOLD_BUFFERS_MAX is not a count: $::env(HOLD_BUFFERS_MAX)"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_FF_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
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

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

# Sink pins past any chain of buffers and inverters, by the database
proc sinks_past_buffers {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set master [[$sink getInst] getMaster]
                if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                    lappend queue [$sink getInst]
                } else {
                    lappend found "[[$sink getInst] getName]/[[$sink getMTerm] getName] [$master isBlock]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found "[$bterm getName] 0"
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

# The hold repair names its buffers hold<N>. First match wins: an SRAM
# pin past the buffer chain, then a scan input or scan port, then a worst
# hold path through the buffer that starts and ends on different clocks.
set block [ord::get_db_block]
set counts [dict create sram 0 scan 0 crossing 0 other 0 unknown 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set kind other
    set sinks [sinks_past_buffers $inst]
    foreach sink $sinks {
        if {[lindex $sink 1]} {
            set kind sram
            break
        }
    }
    if {$kind eq "other"} {
        foreach sink $sinks {
            set name [lindex $sink 0]
            if {[string match */SI $name] || [string match scan_out* $name]} {
                set kind scan
                break
            }
        }
    }
    if {$kind eq "other"} {
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            set kind unknown
            puts "no timed hold path through [$inst getName]"
        } else {
            set end [lindex $ends 0]
            set from [get_property $end startpoint_clock]
            set to [get_property $end endpoint_clock]
            if {$from ne "" && $to ne "" && [get_name $from] ne [get_name $to]} {
                set kind crossing
            }
        }
    }
    dict incr counts $kind
}
if {!$total} {
    puts "hold_buffers: no hold buffer found"
    exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {![llength $baseline]} {
    puts [format "%-10s %6s %7s" kind count percent]
    foreach kind {sram crossing scan other unknown} {
        set count [dict get $counts $kind]
        puts [format "%-10s %6d %6.1f%%" $kind $count [expr {100.0 * $count / $total}]]
    }
    puts [format "%-10s %6d" total $total]
} else {
    puts [format "%-10s %6s %7s %8s" kind count percent baseline]
    foreach kind {sram crossing scan other unknown} {
        set count [dict get $counts $kind]
        puts [format "%-10s %6d %6.1f%% %8d" $kind $count [expr {100.0 * $count / $total}] [dict get $baseline $kind]]
    }
    puts [format "%-10s %6d %7s %8d" total $total "" [dict get $baseline total]]
}

# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------

if {[info exists ::env(HOLD_BUFFERS_MAX)]} {
    set bound $::env(HOLD_BUFFERS_MAX)
    if {$total > $bound} {
        puts "FAIL $total hold buffers, over $bound"
        puts "hold_buffers: FAIL"
        exit 1
    }
    puts "hold_buffers: PASS, $total of at most $bound"
}
