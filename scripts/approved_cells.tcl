#!/usr/bin/env tclsh
# ============================================================================
# approved_cells.tcl
# Approved cell list and don't-use list from Liberty
# ============================================================================
#
# Usage: tclsh scripts/approved_cells.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: approved_cells.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform_dir out_dir

# ----------------------------------------------------------------------------
# Library files
# ----------------------------------------------------------------------------

set flavors {RVT R LVT L SLVT SL}
set groups  {AO INVBUF OA SEQ SIMPLE}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom ascii $data]
}

proc one_file {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        puts stderr "approved_cells: expected one file for $pattern, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Liberty scan
# ----------------------------------------------------------------------------

# Each cell gets: library file, flavor, and the sequential kind that the
# Liberty describes (ff_rise, ff_fall, latch, icg or none) and whether an
# output is a constant.
array set cell_lib {}
array set cell_flavor {}
array set cell_kind {}
array set cell_tie {}

foreach {flavor suffix} $flavors {
    foreach group $groups {
        set path [one_file "$platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*"]
        set current ""
        set in_ff 0
        set lines [lsearch -all -inline -regexp [split [read_text $path] "\n"] \
            {^\s*(cell|latch|ff)\s*\(|clocked_on|clock_gating_integrated_cell|^\s*function\s*:}]
        foreach line $lines {
            if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
                set current $name
                set cell_lib($name) [file tail $path]
                set cell_flavor($name) $flavor
                set cell_kind($name) none
                set cell_tie($name) 0
                set in_ff 0
                continue
            }
            if {$current eq ""} {
                continue
            }
            if {[regexp {^\s*latch\s*\(} $line]} {
                set cell_kind($current) latch
            } elseif {[regexp {^\s*ff\s*\(} $line]} {
                set in_ff 1
            } elseif {$in_ff && [regexp {clocked_on\s*:\s*"?\s*(!?)} $line -> bang]} {
                set cell_kind($current) [expr {$bang eq "!" ? "ff_fall" : "ff_rise"}]
                set in_ff 0
            } elseif {[regexp {clock_gating_integrated_cell} $line]} {
                set cell_kind($current) icg
            } elseif {[regexp {^\s*function\s*:\s*"\s*[01]\s*"} $line]} {
                set cell_tie($current) 1
            }
        }
    }
}

if {[array size cell_lib] < 500} {
    puts stderr "approved_cells: only [array size cell_lib] cells read, libraries incomplete"
    exit 1
}

# ----------------------------------------------------------------------------
# Physical cells from the cell LEFs
# ----------------------------------------------------------------------------

array set physical_class {}
foreach {flavor suffix} $flavors {
    set path [one_file "$platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_*.lef"]
    set current ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set current $name
        } elseif {$current ne "" && [regexp {^\s*CLASS\s+([A-Z ]+?)\s*;} $line -> class]} {
            if {![info exists cell_lib($current)]} {
                set physical_class($current) $class
                set cell_flavor($current) $flavor
                set cell_lib($current) [file tail $path]
            }
            set current ""
        }
    }
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Drive strength is the number after the last lowercase x of the name:
# xp33 is 0.33, x1p5 is 1.5, x12f is 12.
proc drive_of {name} {
    if {![regexp {^(.*)x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $name -> base whole fraction]} {
        return ""
    }
    if {$whole eq ""} {
        set whole 0
    }
    if {$fraction eq ""} {
        set fraction 0
    }
    return [expr {$whole + double("0.$fraction")}]
}

# AOI, OAI, AO and OA names give one digit per AND or OR group, first
# group first: AOI211 is a 2-input, a 1-input and a 1-input group.
proc largest_group {name} {
    if {![regexp {^(AOI|OAI|AO|OA)(\d+)x} $name -> family digits]} {
        return 0
    }
    set largest 0
    foreach digit [split $digits ""] {
        if {$digit > $largest} {
            set largest $digit
        }
    }
    return $largest
}

proc verdict {name} {
    global cell_kind cell_tie physical_class
    if {[info exists physical_class($name)]} {
        if {[regexp {^FILLER} $name]} {
            return {keep "filler cell, exempt from the drive rule"}
        }
        return [list keep "physical cell ($physical_class($name))"]
    }
    set drive [drive_of $name]
    if {$drive eq ""} {
        puts stderr "approved_cells: no drive strength in the name $name"
        exit 1
    }
    set rules {}
    if {$drive < 1.0 && !$cell_tie($name)} {
        lappend rules "drive below x1 (x[format %g $drive])"
    }
    if {[largest_group $name] >= 3} {
        lappend rules "AND-OR group of three inputs"
    }
    if {[regexp {^(NAND|NOR|AND|OR)4x} $name]} {
        lappend rules "four-input NAND, NOR, AND or OR"
    }
    if {$cell_kind($name) eq "latch"} {
        lappend rules "stand-alone latch"
    }
    if {$cell_kind($name) eq "ff_fall"} {
        lappend rules "negative-edge flop"
    }
    if {[llength $rules] > 0} {
        return [list remove [join $rules "; "]]
    }
    if {$cell_tie($name) && $drive < 1.0} {
        return {keep "tie cell, exempt from the drive rule"}
    }
    return {keep "no rule applies"}
}

# ----------------------------------------------------------------------------
# Lists and report
# ----------------------------------------------------------------------------

file mkdir $out_dir
set dont_use_file [open $out_dir/dont_use.txt w]
set approved_file [open $out_dir/approved.txt w]
set report_file   [open $out_dir/approved_cells.rpt w]

puts $report_file "Approved cell list, ASAP7 SS libraries of RVT, LVT and SLVT"
puts $report_file ""
puts $report_file "Rules, each applied to the cell name or its Liberty:"
puts $report_file "  drive below x1     last drive field under 1 (xp33, xp5, xp67 ...), tie and filler cells exempt"
puts $report_file "  AND-OR group of 3  AOI, OAI, AO, OA whose name digits (one per group) include a 3"
puts $report_file "  four-input gate    NAND4, NOR4, AND4, OR4"
puts $report_file "  stand-alone latch  Liberty latch group (clock gates use a statetable and stay)"
puts $report_file "  negative-edge flop Liberty ff clocked_on an inverted clock"
puts $report_file ""
puts $report_file [format "%-32s %-5s %-7s %s" cell flavor verdict rule]

set removed 0
set kept 0
array set kept_by_flavor {RVT 0 LVT 0 SLVT 0}
foreach name [lsort [array names cell_lib]] {
    lassign [verdict $name] action rule
    puts $report_file [format "%-32s %-5s %-7s %s" $name $cell_flavor($name) $action $rule]
    if {$action eq "remove"} {
        puts $dont_use_file $name
        incr removed
    } else {
        puts $approved_file $name
        incr kept
        incr kept_by_flavor($cell_flavor($name))
    }
}

puts $report_file ""
puts $report_file "Removed $removed, kept $kept (RVT $kept_by_flavor(RVT), LVT $kept_by_flavor(LVT), SLVT $kept_by_flavor(SLVT))."

close $dont_use_file
close $approved_file
close $report_file

puts "approved_cells: removed $removed, kept $kept, lists in $out_dir"
