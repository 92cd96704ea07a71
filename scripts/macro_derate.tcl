# ============================================================================
# macro_derate.tcl
# Slack with the SRAM timing figures raised
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(CORNER)
set raise        [expr {double($::env(MACRO_RAISE_PERCENT)) / 100.0}]
set macros       {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

set sram_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set sram_instances {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_memory]} {
        lappend sram_instances $instance
    }
}
if {![llength $sram_instances]} {
    puts "macro_derate: FAIL, no SRAM instance found"
    exit 1
}
set sram_inputs {}
foreach instance $sram_instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend sram_inputs $pin
        }
    }
}

# Worst slack in ps of one group, or "" when no path is found
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    expr {[get_property [lindex $paths 0] slack] * 1.0}
}

proc measure {} {
    set figures {}
    foreach kind {max min} {
        lappend figures [worst $kind]
        lappend figures [worst $kind -to $::sram_inputs]
        lappend figures [worst $kind -from $::sram_instances]
    }
    return $figures
}

# Endpoints below zero of one group, and the instances that hold them
proc missing {kind args} {
    set paths [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
    set owners {}
    foreach path $paths {
        set owner [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {$owner ni $owners} {
            lappend owners $owner
        }
    }
    list [llength $paths] $owners
}

# ----------------------------------------------------------------------------
# Stated and raised figures
# ----------------------------------------------------------------------------

set stated [measure]

# Access and output delays move the bad way for each check, and the
# pins' setup and hold needs grow.
set_timing_derate -early [expr {0.90 - $raise}] -cell_delay $sram_cells
set_timing_derate -late  [expr {1.10 + $raise}] -cell_delay $sram_cells
set_timing_derate -early [expr {1.0 + $raise}] -cell_check $sram_cells
set_timing_derate -late  [expr {1.0 + $raise}] -cell_check $sram_cells
set raised [measure]
set ends [list [missing max] [missing max -to $sram_inputs] [missing max -from $sram_instances] \
    [missing min] [missing min -to $sram_inputs] [missing min -from $sram_instances]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
set failures 0
set misses 0
set rows {}
set notes {}
foreach {check group} {setup all setup to_sram setup from_sram hold all hold to_sram hold from_sram} \
        before $stated after $raised below $ends {
    if {$before eq "" || $after eq ""} {
        lappend rows "FAIL $corner $check $group: no path found"
        incr failures
        continue
    }
    set verdict [expr {$after < 0 ? "miss" : "meets"}]
    if {$after < 0} {
        incr misses
    }
    lassign $below count owners
    lappend rows [format "%-6s %-6s %-10s %10.1f %10.1f %8d  %s" $corner $check $group $before $after $count $verdict]
    if {$count && $group ne "all"} {
        lappend notes "$corner $check $group, ends below zero in: [lsort $owners]"
    }
}
set header [format "%-6s %-6s %-10s %10s %10s %8s" corner check paths stated_ps raised_ps ends_neg]
foreach line [list "SRAM delays and checks raised by [expr {round($raise * 100)}]% on top of the constraints' derate" \
        $header {*}$rows {*}$notes] {
    puts $line
    puts $report $line
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "macro_derate: $verdict, $misses of 6 groups miss with the raised figures"
puts $report "macro_derate: $verdict, $misses of 6 groups miss with the raised figures"
close $report
exit [expr {$failures ? 1 : 0}]
