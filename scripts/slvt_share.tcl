#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl
# SLVT share of standard-cell instances
# ============================================================================
#
# Usage: tclsh scripts/slvt_share.tcl NETLIST_OR_DEF [LIMIT_PCT]

source [file join [file dirname [info script]] instances.tcl]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: slvt_share.tcl NETLIST_OR_DEF \[LIMIT_PCT\]"
    exit 2
}
set design_path [lindex $argv 0]
set limit_pct [expr {[llength $argv] == 2 ? [lindex $argv 1] : 25.0}]

# Taps, fillers and decaps carry no logic and are left out of the count.
set counts [instance_masters $design_path]
array set by_flavor {R 0 L 0 SL 0}
foreach master [dict keys $counts] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr by_flavor($flavor) [dict get $counts $master]
}
set total [expr {$by_flavor(R) + $by_flavor(L) + $by_flavor(SL)}]
if {$total == 0} {
    puts stderr "slvt_share: no standard cells found in $design_path"
    exit 1
}
set share [expr {100.0 * $by_flavor(SL) / $total}]
puts [format "slvt_share: RVT %d, LVT %d, SLVT %d of %d cells, SLVT %.1f%% (limit %.1f%%)" \
    $by_flavor(R) $by_flavor(L) $by_flavor(SL) $total $share $limit_pct]
if {$share > $limit_pct} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
