#!/usr/bin/env tclsh
# ============================================================================
# check_cells.tcl
# Fails on any cell outside the approved list
# ============================================================================
#
# Usage: tclsh scripts/check_cells.tcl APPROVED_LIST NETLIST_OR_DEF

source [file join [file dirname [info script]] instances.tcl]

if {[llength $argv] != 2} {
    puts stderr "usage: check_cells.tcl APPROVED_LIST NETLIST_OR_DEF"
    exit 2
}
lassign $argv approved_path design_path

# Macros of the floorplan
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

set channel [open $approved_path r]
set approved [dict create]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set approved $name 1
    }
}
close $channel
if {[dict size $approved] == 0} {
    puts stderr "check_cells: empty approved list $approved_path"
    exit 1
}

set counts [instance_masters $design_path]
set total 0
set outside 0
foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    incr total $count
    if {[dict exists $approved $master] || $master in $macros} {
        continue
    }
    puts [format "  not approved: %-32s %6d" $master $count]
    incr outside $count
}

if {$total == 0} {
    puts stderr "check_cells: no instances found in $design_path"
    exit 1
}
if {$outside > 0} {
    puts "check_cells: FAIL, $outside of $total instances in $design_path use cells outside the approved list"
    exit 1
}
puts "check_cells: PASS, all $total instances in $design_path are approved cells or macros"
