# ============================================================================
# instances.tcl
# Instance masters of a netlist or DEF
# ============================================================================

# Returns a dict of master name to instance count. A Verilog netlist may be
# hierarchical: instances of modules that the file defines are not cells.
proc instance_masters {path} {
    if {![file readable $path]} {
        puts stderr "cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set counts [dict create]

    if {[regexp -nocase {\.def$} $path]} {
        set start [string first "\nCOMPONENTS " $text]
        set end [string first "\nEND COMPONENTS" $text]
        if {$start < 0 || $end < $start} {
            puts stderr "no COMPONENTS section in $path"
            exit 1
        }
        foreach line [split [string range $text $start $end] "\n"] {
            if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                dict incr counts $master
            }
        }
        return $counts
    }

    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    set modules [regexp -all -inline {\mmodule\s+([A-Za-z_][A-Za-z0-9_$]*)} $text]
    set defined [dict create]
    foreach {all name} $modules {
        dict set defined $name 1
    }
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(?:endmodule\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master instance]} {
            continue
        }
        if {$master in $keywords || [dict exists $defined $master]} {
            continue
        }
        dict incr counts $master
    }
    return $counts
}
