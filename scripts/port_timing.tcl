# ============================================================================
# port_timing.tcl
# Setup, hold and output delay at each port
# ============================================================================

# Either the flat final layout (LAYOUT_DEF) or a top level that holds the
# block's model (TOP_NETLIST). Times are in the libraries' unit, ps.
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_DEF)]} {
    set lib_dir $platform_dir/lib/NLDM
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
    }
    # OpenSTA passes no clock edge through an ICG whose arc condition is
    # held true (SE high in shift mode), which leaves the gated registers
    # untimed. The SEQ libraries are read from copies without that
    # condition on the gated clock's arcs, as sign-off reads them.
    set copies $::env(LIBERTY_COPIES)
    file mkdir $copies
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
            if {$group eq "SEQ"} {
                set source [open $lib]
                set copy [open $copies/[file tail $lib] w]
                set depth 0
                set arc_depth -1
                set pin ""
                while {[gets $source line] >= 0} {
                    regexp {^\s*pin\s*\((\w+)\)} $line -> pin
                    if {$arc_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                        set arc_depth $depth
                    }
                    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                    if {$arc_depth >= 0 && $depth <= $arc_depth} {
                        set arc_depth -1
                    }
                    if {$arc_depth < 0 || $pin ne "GCLK" || ![regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
                        puts $copy $line
                    }
                }
                close $source
                close $copy
                set lib $copies/[file tail $lib]
            }
            read_liberty $lib
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform_dir/lef/$macro.lef
        read_liberty $lib_dir/$macro.lib
    }
    read_def $::env(LAYOUT_DEF)
    read_spef $::env(LAYOUT_SPEF)

    # The constraints as sign-off reads them, with the budgets counted
    # from the built tree. The SPEF is read again because the mean
    # arrival lookup keeps each net's reduced model from before set_load.
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(LAYOUT_SPEF)
} else {
    foreach lib $::env(TOP_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP_NAME)
    read_sdc $::env(TOP_SDC)
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Inputs give the latest arrival that meets setup and the earliest that
# meets hold, both from the launching edge at the block's clock pin, so
# neither depends on the input delay that was set.
set out [open $::env(PORT_TIMING) w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach {side check} {max setup min hold} {
        set bound ""
        set clock ""
        foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set slack [get_property $end slack]
            set value [expr {$side eq "max" ? $start + $slack : $start - $slack}]
            if {$bound eq "" || ($side eq "max" ? $value < $bound : $value > $bound)} {
                set bound $value
                set clock [get_name [get_property $end endpoint_clock]]
            }
        }
        if {$bound ne ""} {
            puts $out [format "%s\t%s\t%s\t%.3f" $name $check $clock $bound]
        }
    }
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {side check} {max latest min earliest} {
        set bound ""
        set clock ""
        foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
            set value [get_property [lindex [get_property $end points] end] arrival]
            if {$bound eq "" || ($side eq "max" ? $value > $bound : $value < $bound)} {
                set bound $value
                set clock [get_name [get_property $end startpoint_clock]]
            }
        }
        if {$bound ne ""} {
            puts $out [format "%s\t%s\t%s\t%.3f" $name $check $clock $bound]
        }
    }
}
close $out
puts "port timing written to $::env(PORT_TIMING)"
