# ============================================================================
# hold_cause.tcl
# Why the hold buffers are there, measured at FF
# ============================================================================

proc fail {text} {
    puts stderr "hold_cause: $text"
    exit 1
}

foreach name {PLATFORM_DIR HOLD_CAUSE_DEF HOLD_CAUSE_SPEF_DIR LAYOUT_SDC} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner [expr {[info exists ::env(HOLD_CAUSE_CORNER)] ? $::env(HOLD_CAUSE_CORNER) : "FF"}]
set spef_file $::env(HOLD_CAUSE_SPEF_DIR)/$corner.spef
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

set inputs [list $::env(HOLD_CAUSE_DEF) $spef_file $::env(LAYOUT_SDC) $platform_dir/setRC.tcl]
if {$corner eq "FF"} {
    if {![info exists ::env(APPROVED_LIST)] || ![info exists ::env(HOLD_CAUSE_REPORT)]} {
        fail "APPROVED_LIST and HOLD_CAUSE_REPORT must be set"
    }
    lappend inputs $::env(APPROVED_LIST) $::env(HOLD_CAUSE_SPEF_DIR)/SS.spef
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing or empty input $file"
    }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Each corner runs in a process of its own. The FF and SS Liberty files of
# the RVT XOR and XNOR cells have different arcs, and a two-corner session
# would time those cells with the arcs of the first corner read.
suppress_message STA 1212
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(HOLD_CAUSE_DEF)
if {![llength [get_cells -quiet hold*]]} {
    fail "no hold buffer found in $::env(HOLD_CAUSE_DEF)"
}
read_spef $spef_file

# The port budgets count from the mean register arrival, so the clocks
# must be propagated before the constraints are read.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Midway between early and late arrival, in ps, for every register of the
# clock. Macros and clock gates are no registers of the tree.
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        dict set found [get_full_name $pin] \
            [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return $found
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pin of each macro with its arrival, midway as for the registers
proc macro_clock_pins {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[sta::is_clock $pin]} {
                dict set found [$inst getName] [list [get_full_name $pin] \
                    [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
            }
        }
    }
    return $found
}

proc input_pins {inst_name} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend found $pin
        }
    }
    return $found
}

proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    expr {[get_property [lindex $ends 0] slack]}
}

set register_means {}
set arrivals {}
foreach clock {clk axil_clk} {
    dict set arrivals $clock [register_arrivals $clock]
    dict set register_means $clock [mean [dict values [dict get $arrivals $clock]]]
}
set macro_clocks [macro_clock_pins $block]

# ----------------------------------------------------------------------------
# SS figures, in a process of their own
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    set out [open $::env(HOLD_CAUSE_SS_FILE) w]
    foreach clock {clk axil_clk} {
        puts $out [list mean $clock [dict get $register_means $clock]]
    }
    dict for {inst entry} $macro_clocks {
        set setup_in [worst_slack -to [input_pins $inst] -path_delay max]
        set setup_out [worst_slack -from [get_cells $inst] -path_delay max]
        puts $out [list macro $inst [lindex $entry 1] $setup_in $setup_out]
    }
    close $out
    exit 0
}

set ss_file [file rootname $::env(HOLD_CAUSE_REPORT)]_SS.txt
file delete $ss_file
set ::env(HOLD_CAUSE_CORNER) SS
set ::env(HOLD_CAUSE_SS_FILE) $ss_file
if {[catch {exec [info nameofexecutable] -no_splash -threads [sta::thread_count] -exit [info script] \
        > [file rootname $::env(HOLD_CAUSE_REPORT)]_SS.log 2>@1} result]} {
    fail "SS run failed: $result"
}
unset ::env(HOLD_CAUSE_CORNER)
set ss_means {}
set ss_macros {}
set in [open $ss_file]
foreach line [split [read $in] \n] {
    switch -- [lindex $line 0] {
        mean  { dict set ss_means [lindex $line 1] [lindex $line 2] }
        macro { dict set ss_macros [lindex $line 1] [lrange $line 2 end] }
    }
}
close $in
if {[dict size $ss_means] != 2 || [dict size $ss_macros] != [dict size $macro_clocks]} {
    fail "SS run gave no figures for every clock and macro"
}

# ----------------------------------------------------------------------------
# Hold buffers by kind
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
                    lappend found [list "[[$sink getInst] getName]/[[$sink getMTerm] getName]" [$master isBlock]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found [list [$bterm getName] 0]
            }
        }
    }
    return $found
}

# Same rules as the margins report: an SRAM pin past the buffer chain, then
# a scan input or scan port, then the clocks of the worst hold path through
# the buffer. Each buffer is counted against the endpoint that it serves.
set buffers {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set kind ""
    set endpoint ""
    set start ""
    set sinks [sinks_past_buffers $inst]
    foreach sink $sinks {
        if {[lindex $sink 1]} {
            set kind sram
            set endpoint [lindex $sink 0]
            break
        }
    }
    if {$kind eq ""} {
        foreach sink $sinks {
            set name [lindex $sink 0]
            if {[string match */SI $name] || [string match scan_out* $name]} {
                set kind scan
                set endpoint $name
                break
            }
        }
    }
    if {$kind eq ""} {
        set kind other
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            set kind unknown
        } else {
            set end [lindex $ends 0]
            set endpoint [get_full_name [get_property $end endpoint]]
            set start [get_full_name [get_property $end startpoint]]
            set from [get_property $end startpoint_clock]
            set to [get_property $end endpoint_clock]
            if {$from ne "" && $to ne "" && [get_name $from] ne [get_name $to]} {
                set kind crossing
                set start "$start [get_name $from] [get_name $to]"
            }
        }
    }
    dict set buffers [$inst getName] [list $kind $endpoint $start]
}
if {![dict size $buffers]} {
    fail "no hold buffer found in $::env(HOLD_CAUSE_DEF)"
}

set kinds {sram crossing scan other unknown}
set kind_count [dict create sram 0 crossing 0 scan 0 other 0 unknown 0]
set endpoint_buffers {}
set endpoint_kind {}
dict for {name entry} $buffers {
    lassign $entry kind endpoint
    dict incr kind_count $kind
    if {$endpoint ne ""} {
        dict incr endpoint_buffers $endpoint
        dict set endpoint_kind $endpoint $kind
    }
}

# ----------------------------------------------------------------------------
# Layout before hold repair
# ----------------------------------------------------------------------------

# The buffers are taken out in the database. remove_buffers refuses every
# buffer that a path query above went through, and with an empty list it
# strips every buffer of the design, the clock trees too.
set left 0
foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        incr left
        continue
    }
    set in_ports [llength [$in_net getBTerms]]
    set out_ports [llength [$out_net getBTerms]]
    if {$in_ports && $out_ports} {
        incr left
        continue
    }
    $input disconnect
    $output disconnect
    if {$out_ports} {
        set kept $out_net
        set gone $in_net
    } else {
        set kept $in_net
        set gone $out_net
    }
    foreach iterm [$gone getITerms] {
        $iterm disconnect
        $iterm connect $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set estimated_means {}
set estimated_arrivals {}
foreach clock {clk axil_clk} {
    dict set estimated_arrivals $clock [register_arrivals $clock]
    dict set estimated_means $clock [mean [dict values [dict get $estimated_arrivals $clock]]]
}
set estimated_macro_clocks [macro_clock_pins $block]

# ----------------------------------------------------------------------------
# Hold need of each endpoint
# ----------------------------------------------------------------------------

proc find_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    return [lindex $pin 0]
}

# launch, capture, clock-to-Q, data, hold, uncertainty, pessimism removal,
# slack, start, launch clock, capture clock; times in ps
proc hold_terms {pin} {
    set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_property $end startpoint]
    set from [get_property $end startpoint_clock]
    set to [get_property $end endpoint_clock]
    set from [expr {$from eq "" ? "" : [get_name $from]}]
    set to [expr {$to eq "" ? "" : [get_name $to]}]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set hold [expr {[$end margin] * 1e12}]
    set uncertainty [expr {$from ne "" && $from ne $to ? 58.0 : 8.0}]
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} {
        set capture [expr {$required - $uncertainty - $hold}]
    } else {
        set capture [expr {[$clock_path arrival] * 1e12}]
    }
    set pessimism [expr {$required - $capture - $uncertainty - $hold}]
    if {[$start is_top_level_port]} {
        set clock_to_q 0.0
        set data [expr {$arrival - $launch}]
        set port 1
    } else {
        set launch ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                set launch [get_property $pin arrival_min_rise]
            }
        }
        if {$launch eq ""} {
            return ""
        }
        set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $launch}]
        set data [expr {$arrival - $launch - $clock_to_q}]
        set port 0
    }
    list $launch $capture $clock_to_q $data $hold $uncertainty $pessimism \
        [expr {$arrival - $required}] [get_full_name $start] $from $to $port
}

set margin 10.0
set terms {}
set untimed {}
foreach endpoint [dict keys $endpoint_buffers] {
    set pin [find_endpoint $endpoint]
    if {$pin eq ""} {
        fail "endpoint $endpoint not found after the buffers were removed"
    }
    set found [hold_terms $pin]
    if {$found eq ""} {
        lappend untimed $endpoint
        continue
    }
    dict set terms $endpoint $found
}

# Need = margin - slack = skew + (hold + uncertainty + margin - clock-to-Q - data),
# with pessimism removal counted into the skew.
proc split_need {entry margin} {
    lassign $entry launch capture clock_to_q data hold uncertainty pessimism slack start from to port
    set need [expr {$margin - $slack}]
    set skew [expr {$capture - $launch + $pessimism}]
    set own [expr {$hold + $uncertainty + $margin - $clock_to_q - $data}]
    list $need $skew $own $port
}

# The need in ps split in this order: skew without derates (capture later
# than launch), the derates, and the rest, which is the pin's own need or,
# from an input port, the zero minimum delay.
proc need_parts {entry nominal margin} {
    lassign [split_need $entry $margin] need skew own port
    if {$need <= 0} {
        return [list $need 0.0 0.0 0.0 0.0]
    }
    lassign [split_need $nominal $margin] nominal_need nominal_skew
    set skew_part [expr {min(max($nominal_skew, 0.0), $need)}]
    set derate_part [expr {min(max($need - $nominal_need, 0.0), $need - $skew_part)}]
    set rest [expr {$need - $skew_part - $derate_part}]
    if {$port} {
        return [list $need $skew_part $derate_part 0.0 $rest]
    }
    list $need $skew_part $derate_part $rest 0.0
}

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set source [$driver getInst]
    set clock_net [[$inst findITerm CLK] getNet]
    set source_clock [$source findITerm CLK]
    if {$source_clock eq "NULL" || $clock_net eq "NULL" || [$source_clock getNet] eq "NULL"} {
        continue
    }
    set same [expr {[$clock_net getName] eq [[$source_clock getNet] getName]}]
    set endpoint "[$inst getName]/SI"
    set pin [find_endpoint $endpoint]
    if {$pin eq ""} {
        fail "scan input $endpoint not found"
    }
    set found [hold_terms $pin]
    if {$found ne ""} {
        dict set links $endpoint [list $same $found]
    }
}

set read_holds {}
foreach inst [dict keys $macro_clocks] {
    dict set read_holds $inst [worst_slack -from [get_cells $inst] -path_delay min]
}

# ----------------------------------------------------------------------------
# Same endpoints without derates
# ----------------------------------------------------------------------------

# Last timing of the run, because the derates are not set again.
unset_timing_derate
set nominal {}
dict for {endpoint entry} $terms {
    set found [hold_terms [find_endpoint $endpoint]]
    if {$found eq ""} {
        fail "$endpoint has no hold path without derates"
    }
    dict set nominal $endpoint $found
}
set nominal_links {}
foreach endpoint [dict keys $links] {
    set found [hold_terms [find_endpoint $endpoint]]
    if {$found ne ""} {
        dict set nominal_links $endpoint $found
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(HOLD_CAUSE_REPORT) w]
proc out {{line ""}} {
    puts $::report $line
    puts $line
}
proc title {text} {
    out
    out [string repeat = 78]
    out $text
    out [string repeat = 78]
}
proc share {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}
proc port_group {name} {
    switch -glob -- $name {
        s_axis_*    { return s_axis }
        s_axil_*    { return s_axil }
        evt_ready   { return evt_ready }
        rst_n       -
        axil_rst_n  { return resets }
        scan_en     { return scan_en }
        scan_in*    { return scan_in }
        default     { return "" }
    }
}

out "hold_cause: $::env(HOLD_CAUSE_DEF)"
out "parasitics: $::env(HOLD_CAUSE_SPEF_DIR)/{FF,SS}.spef (unmodified layout), placement estimate after removal"
out "constraints: $::env(LAYOUT_SDC), hold at FF, repair margin [format %.0f $margin] ps"

title "Hold buffers by kind"
out [format "%-10s %7s %8s" kind buffers percent]
foreach kind $kinds {
    out [format "%-10s %7d %7.1f%%" $kind [dict get $kind_count $kind] [share [dict get $kind_count $kind] [dict size $buffers]]]
}
out [format "%-10s %7d" total [dict size $buffers]]
out [format "removed %d, left %d, endpoints %d, endpoints with no hold path after removal %d" \
    [expr {[dict size $buffers] - $left}] $left [dict size $endpoint_buffers] [llength $untimed]]
foreach endpoint $untimed {
    out "  no hold path: $endpoint ([dict get $endpoint_buffers $endpoint] buffers)"
}

title "Clock arrivals at FF: placement estimate against sign-off SPEF"
out [format "%-9s %9s %9s %9s %9s %9s %9s" clock "SPEF" estimate difference "min diff" "max diff" registers]
foreach clock {clk axil_clk} {
    set differences {}
    dict for {pin time} [dict get $arrivals $clock] {
        if {[dict exists $estimated_arrivals $clock $pin]} {
            lappend differences [expr {[dict get $estimated_arrivals $clock $pin] - $time}]
        }
    }
    out [format "%-9s %9.1f %9.1f %+9.1f %+9.1f %+9.1f %9d" $clock [dict get $register_means $clock] \
        [dict get $estimated_means $clock] [mean $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [llength $differences]]
}
set spef_spread {}
set estimate_spread {}
foreach clock {clk axil_clk} {
    set values [dict values [dict get $arrivals $clock]]
    set estimates [dict values [dict get $estimated_arrivals $clock]]
    out [format "%-9s spread (max - min): SPEF %.1f ps, estimate %.1f ps" $clock \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [expr {[tcl::mathfunc::max {*}$estimates] - [tcl::mathfunc::min {*}$estimates]}]]
}
out "Mean insertion (ps, midway early/late):"
out [format "  %-9s %9s %9s %9s" clock "SS SPEF" "FF SPEF" "FF est."]
foreach clock {clk axil_clk} {
    out [format "  %-9s %9.1f %9.1f %9.1f" $clock [dict get $ss_means $clock] [dict get $register_means $clock] \
        [dict get $estimated_means $clock]]
}
out [format "  clk - axil_clk: SS %.1f, FF %.1f, FF estimate %.1f" \
    [expr {[dict get $ss_means clk] - [dict get $ss_means axil_clk]}] \
    [expr {[dict get $register_means clk] - [dict get $register_means axil_clk]}] \
    [expr {[dict get $estimated_means clk] - [dict get $estimated_means axil_clk]}]]

# ----------------------------------------------------------------------------
# Need by kind
# ----------------------------------------------------------------------------

# Every buffer takes the figures of the endpoint that it serves.
title "Need by kind (FF estimate, before repair; ps per buffer and share of the need)"
out [format "%-9s %7s %5s %7s %7s %7s %7s %7s %6s %6s %6s %6s %7s" kind buffers ends need skew derate own \
    port skew% der% own% port% "no need"]
set summary {}
foreach kind {sram crossing scan other} {
    set sums {count 0 none 0 need 0.0 skew 0.0 derate 0.0 own 0.0 port 0.0}
    set ends {}
    dict for {name entry} $buffers {
        lassign $entry buffer_kind endpoint
        if {$buffer_kind ne $kind || ![dict exists $terms $endpoint]} {
            continue
        }
        dict incr sums count
        dict set ends $endpoint 1
        lassign [need_parts [dict get $terms $endpoint] [dict get $nominal $endpoint] $margin] need skew derate own port
        if {$need <= 0} {
            dict incr sums none
            continue
        }
        foreach key {need skew derate own port} {
            dict set sums $key [expr {[dict get $sums $key] + [set $key]}]
        }
    }
    set count [dict get $sums count]
    set total [dict get $sums need]
    dict set summary $kind $sums
    out [format "%-9s %7d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %5.1f%% %5.1f%% %5.1f%% %5.1f%% %7d" $kind $count [dict size $ends] \
        [expr {$count ? $total / $count : 0.0}] \
        {*}[lmap key {skew derate own port} {expr {$count ? [dict get $sums $key] / $count : 0.0}}] \
        {*}[lmap key {skew derate own port} {share [dict get $sums $key] $total}] [dict get $sums none]]
}
out "need: margin - slack; skew: capture less launch without derates, clipped to the need; derate: need with"
out "derates less need without; own: hold + uncertainty + margin - clock-to-Q - data; port: the same from an"
out "input port, where the minimum input delay is zero; no need: buffers on endpoints above the margin"

title "Other buffers behind an input port"
set groups {}
dict for {name entry} $buffers {
    lassign $entry kind endpoint start
    if {$kind ne "other"} {
        continue
    }
    set group [port_group [lindex $start 0]]
    dict incr groups [expr {$group eq "" ? "register" : $group}]
}
out [format "%-10s %7s" start buffers]
foreach group {s_axis s_axil evt_ready resets scan_en scan_in register} {
    out [format "%-10s %7d" $group [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0}]]
}

title "Port paths: capture register against the mean arrival"
out [format "%-6s %6s %7s %9s %9s %9s %9s" clock ends buffers "reg-mean" "need" "skew" "derate"]
foreach clock {clk axil_clk} {
    set offsets {}
    set needs {}
    set skews {}
    set derates {}
    set count 0
    dict for {endpoint entry} $terms {
        lassign $entry launch capture clock_to_q data hold uncertainty pessimism slack start from to port
        if {!$port || $to ne $clock} {
            continue
        }
        set need [lindex [split_need $entry $margin] 0]
        lassign [split_need [dict get $nominal $endpoint] $margin] nominal_need skew
        set key [string map {/D /CLK /SI /CLK} $endpoint]
        if {[dict exists $estimated_arrivals $clock $key]} {
            lappend offsets [expr {[dict get $estimated_arrivals $clock $key] - [dict get $estimated_means $clock]}]
        }
        lappend needs $need
        lappend skews $skew
        lappend derates [expr {$need - $nominal_need}]
        incr count [dict get $endpoint_buffers $endpoint]
    }
    out [format "%-6s %6d %7d %+9.1f %9.1f %+9.1f %+9.1f" $clock [llength $needs] $count [mean $offsets] [mean $needs] \
        [mean $skews] [mean $derates]]
}
out "reg-mean: register clock pin (estimate, midway) less the register mean; need, skew (without derates)"
out "and derate are means per endpoint in ps"

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

title "SRAM macros (SS figures rest on typical-only macro models: estimates)"
out [format "%-32s %4s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s" macro bufs pins "need" "hold_rd" \
    "su_inSS" "su_rdSS" "offFF" "offSS" "offFFe" "moveFF" "target"]
foreach inst [lsort [dict keys $macro_clocks]] {
    set count 0
    set pins 0
    set worst_need -1e9
    dict for {endpoint entry} $terms {
        if {[string first $inst/ $endpoint] != 0 || [dict get $endpoint_kind $endpoint] ne "sram"} {
            continue
        }
        incr count [dict get $endpoint_buffers $endpoint]
        incr pins
        set worst_need [expr {max($worst_need, [lindex [split_need $entry $margin] 0])}]
    }
    set read_hold [dict get $read_holds $inst]
    lassign [dict get $ss_macros $inst] ss_arrival setup_in setup_out
    set offset_ff [expr {[lindex [dict get $macro_clocks $inst] 1] - [dict get $register_means clk]}]
    set offset_ss [expr {$ss_arrival * 1.0 - [dict get $ss_means clk]}]
    set offset_est [expr {[lindex [dict get $estimated_macro_clocks $inst] 1] - [dict get $estimated_means clk]}]
    # A move of the clock pin scales with the corner, so the SS setup loss
    # is the FF move times the SS/FF ratio of the pin's insertion delay.
    set ratio [expr {$ss_arrival / [lindex [dict get $macro_clocks $inst] 1]}]
    set allowed [expr {($setup_in - 30.0) / $ratio}]
    set move [expr {$pins ? min(max($worst_need, 0.0), max($allowed, 0.0)) : 0.0}]
    out [format "%-32s %4d %5d %7.1f %7.1f %7.1f %7.1f %+7.1f %+7.1f %+7.1f %7.1f %+7.1f" [string map {\\ ""} $inst] $count $pins \
        [expr {$pins ? $worst_need : 0.0}] [expr {$read_hold eq "" ? 0.0 : $read_hold}] \
        $setup_in $setup_out $offset_ff $offset_ss $offset_est \
        $move [expr {$offset_ff - $move}]]
}
out "need: worst pin need (margin - slack) at FF with the estimate; hold_rd: worst hold slack of read paths at FF"
out "su_inSS, su_rdSS: setup slack at SS (SPEF) into the pins and of the read paths"
out "off*: clock pin against the clk register mean (FF SPEF, SS SPEF, FF estimate)"
out "moveFF: earlier arrival needed for no buffer, capped where SS setup into the pins would fall below +30 ps"
out "target: clock pin arrival against the register mean at FF (SPEF) after that move"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

title "Crossings"
set directions {}
dict for {name entry} $buffers {
    lassign $entry kind endpoint start
    if {$kind eq "crossing"} {
        dict incr directions "[lindex $start 1]->[lindex $start 2]"
    }
}
out [format "%-18s %7s %9s %9s %9s" direction buffers "need ps" "skew ps" "ins. ps"]
foreach direction {clk->axil_clk axil_clk->clk} {
    lassign [split $direction >] from
    set from [string trimright $from -]
    set to [expr {$from eq "clk" ? "axil_clk" : "clk"}]
    set insertion [expr {[dict get $estimated_means $to] - [dict get $estimated_means $from]}]
    set count 0
    set need_sum 0.0
    set skew_sum 0.0
    set insertion_sum 0.0
    dict for {name entry} $buffers {
        lassign $entry kind endpoint start
        if {$kind ne "crossing" || "[lindex $start 1]->[lindex $start 2]" ne $direction || ![dict exists $terms $endpoint]} {
            continue
        }
        lassign [need_parts [dict get $terms $endpoint] [dict get $nominal $endpoint] $margin] need skew
        if {$need <= 0} {
            continue
        }
        incr count
        set need_sum [expr {$need_sum + $need}]
        set skew_sum [expr {$skew_sum + $skew}]
        set insertion_sum [expr {$insertion_sum + min(max($insertion, 0.0), $need)}]
    }
    set listed [expr {[dict exists $directions $direction] ? [dict get $directions $direction] : 0}]
    out [format "%-18s %7d %9.1f %9.1f %9.1f" $direction $listed \
        [expr {$count ? $need_sum / $count : 0.0}] [expr {$count ? $skew_sum / $count : 0.0}] \
        [expr {$count ? $insertion_sum / $count : 0.0}]]
    out [format "  insertion of %s less %s (FF estimate): %+.1f ps, share of the need %.1f%%" $to $from \
        $insertion [share $insertion_sum $need_sum]]
}
out "need, skew (without derates) and ins. are means per buffer with a need; ins. is the mean insertion"
out "difference at the FF estimate, clipped to the need"

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

title "Scan links (FF estimate)"
set link_stats {}
dict for {endpoint link} $links {
    lassign $link same entry
    lassign $entry launch capture clock_to_q data hold uncertainty pessimism slack
    lassign [split_need $entry $margin] need skew own
    if {[dict exists $nominal_links $endpoint]} {
        set skew [lindex [split_need [dict get $nominal_links $endpoint] $margin] 1]
    }
    set class [expr {$same ? "same" : "cross"}]
    set number [expr {[dict exists $endpoint_buffers $endpoint] ? [dict get $endpoint_buffers $endpoint] : 0}]
    dict lappend link_stats $class,skew $skew
    dict lappend link_stats $class,need $need
    dict lappend link_stats $class,own $own
    dict lappend link_stats $class,cq $clock_to_q
    dict lappend link_stats $class,data $data
    dict lappend link_stats $class,hold $hold
    dict incr link_stats $class,buffers $number
    dict incr link_stats $class,count
    if {$number} {
        dict incr link_stats $class,buffered
    }
}
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
out [format "%-6s %6s %8s %7s %8s %8s %8s %8s %8s %8s %8s" leaf links buffered buffers "skew p10" \
    "skew p50" "skew p90" "cq" "wire" "SI hold" "need p50"]
foreach class {same cross} {
    if {![dict exists $link_stats $class,count]} {
        continue
    }
    set skews [dict get $link_stats $class,skew]
    out [format "%-6s %6d %8d %7d %+8.1f %+8.1f %+8.1f %8.1f %8.1f %8.1f %+8.1f" $class \
        [dict get $link_stats $class,count] \
        [expr {[dict exists $link_stats $class,buffered] ? [dict get $link_stats $class,buffered] : 0}] \
        [expr {[dict exists $link_stats $class,buffers] ? [dict get $link_stats $class,buffers] : 0}] \
        [percentile $skews 0.1] [percentile $skews 0.5] [percentile $skews 0.9] \
        [mean [dict get $link_stats $class,cq]] [mean [dict get $link_stats $class,data]] \
        [mean [dict get $link_stats $class,hold]] [percentile [dict get $link_stats $class,need] 0.5]]
}
out "skew: capture less launch without derates; cq: clock-to-QN; wire: QN to SI; need: margin - slack, with derates"
set scan_starts {}
dict for {name entry} $buffers {
    lassign $entry kind endpoint
    if {$kind ne "scan"} {
        continue
    }
    if {[string match scan_out* $endpoint]} {
        dict incr scan_starts "scan_out port"
    } elseif {[dict exists $terms $endpoint] && [lindex [dict get $terms $endpoint] 11]} {
        dict incr scan_starts "from a port"
    } elseif {[dict exists $links $endpoint]} {
        dict incr scan_starts [expr {[lindex [dict get $links $endpoint] 0] ? "same leaf" : "other leaf"}]
    } else {
        dict incr scan_starts "other"
    }
}
out "scan buffers by link: [join [lmap {key value} $scan_starts {string cat "$key $value"}] {, }]"

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Chain delay from the FF Liberty tables: each cell drives a copy of itself
# and 0.5 fF of wire, with the input slew that such a chain settles to.
proc liberty_table {text name} {
    set pattern [string cat $name {\s*\([^)]*\)\s*\x7b\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^)]*)\)}]
    if {![regexp $pattern $text -> first second values]} {
        return ""
    }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [split [string map {\" "" " " ""} $row] ,]
    }
    list [split [string map {" " ""} $first] ,] [split [string map {" " ""} $second] ,] $rows
}
proc table_index {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last} {incr index} {
        if {$value <= [lindex $axis [expr {$index + 1}]]} {
            break
        }
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    list $index [expr {($value - $low) / ($high - $low)}]
}
proc table_value {tab slew load} {
    lassign $tab first second rows
    lassign [table_index $first $slew] i u
    lassign [table_index $second $load] j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}
}

set approved [split [string trim [read [set handle [open $::env(APPROVED_LIST)]]]]]
close $handle
set cells {}
foreach flavor {LVT RVT SLVT} {
    set text [exec zcat -f [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_${flavor}_FF_nldm_2*.lib*]] 0]]
    set starts [regexp -all -indices -inline {\n\s*cell \(([A-Za-z0-9_]+)\)} $text]
    for {set index 0} {$index < [llength $starts]} {incr index 2} {
        set from [lindex $starts $index 0]
        set name [string range $text {*}[lindex $starts [expr {$index + 1}]]]
        set to [expr {$index + 2 < [llength $starts] ? [lindex $starts [expr {$index + 2}] 0] : [string length $text]}]
        if {$name ni $approved || ![regexp {^(BUF|INV)} $name]} {
            continue
        }
        set body [string range $text $from $to]
        regexp {area : ([0-9.]+)} $body -> area
        regexp {pin \(A\)[^\}]*?capacitance : ([0-9.]+)} $body -> cap
        set rise [liberty_table $body cell_rise]
        set fall [liberty_table $body cell_fall]
        set rise_slew [liberty_table $body rise_transition]
        set fall_slew [liberty_table $body fall_transition]
        if {$rise eq "" || $fall eq "" || $rise_slew eq "" || $fall_slew eq ""} {
            fail "no delay table for $name"
        }
        set load [expr {$cap + 0.5}]
        set slew 10.0
        for {set pass 0} {$pass < 4} {incr pass} {
            set slew [expr {([table_value $rise_slew $slew $load] + [table_value $fall_slew $slew $load]) / 2}]
        }
        set delay [expr {([table_value $rise $slew $load] + [table_value $fall $slew $load]) / 2}]
        dict set cells $name [list $delay $area]
    }
}
title "Delay per approved cell at FF (chain of like cells, 0.5 fF wire per stage)"
out [format "%-22s %9s %9s %11s" cell "ps/inst" "area um2" "ps/um2"]
set ranked {}
dict for {name entry} $cells {
    lassign $entry delay area
    lappend ranked [list $name $delay $area [expr {$delay / $area}]]
}
foreach row [lrange [lsort -real -decreasing -index 1 $ranked] 0 5] {
    out [format "%-22s %9.1f %9.4f %11.1f" {*}$row]
}
out "by delay per area:"
foreach row [lrange [lsort -real -decreasing -index 3 $ranked] 0 5] {
    out [format "%-22s %9.1f %9.4f %11.1f" {*}$row]
}
foreach name {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R INVx1_ASAP7_75t_R} {
    if {[dict exists $cells $name]} {
        lassign [dict get $cells $name] delay area
        out [format "%-22s %9.1f %9.4f %11.1f  (for reference)" $name $delay $area [expr {$delay / $area}]]
    }
}
out "an inverter pair gives twice the ps/inst of one inverter, at twice its area"

# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------

title "Sample endpoints (ps): the most buffered of each kind with a need"
proc sample_line {endpoint entry nominal number margin} {
    lassign $entry launch capture clock_to_q data hold uncertainty pessimism slack start from to port
    lassign [need_parts $entry $nominal $margin] need skew_part derate_part own_part port_part
    out "  $endpoint  <-  $start ($from -> $to)"
    out [format "    launch %.1f  capture %.1f  skew %+.1f  crpr %+.1f  clock-to-Q %.1f  data %.1f  hold %.1f  uncertainty %.0f  margin %.0f" \
        $launch $capture [expr {$capture - $launch}] $pessimism $clock_to_q $data $hold $uncertainty $margin]
    out [format "    slack %+.1f  need %.1f = skew %.1f + derate %.1f + own %.1f + port %.1f  buffers %d" \
        $slack $need $skew_part $derate_part $own_part $port_part $number]
}
foreach kind {sram crossing scan other} {
    out "$kind:"
    set counts {}
    dict for {name entry} $buffers {
        lassign $entry buffer_kind endpoint
        if {$buffer_kind eq $kind && [dict exists $terms $endpoint]
                && [lindex [split_need [dict get $terms $endpoint] $margin] 0] > 0} {
            dict incr counts $endpoint
        }
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {endpoint number} $counts {list $endpoint $number}]]]
    foreach candidate [lrange $ranked 0 3] {
        lassign $candidate endpoint number
        sample_line $endpoint [dict get $terms $endpoint] [dict get $nominal $endpoint] $number $margin
    }
}

close $report

# ----------------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------------

set table [open [file rootname $::env(HOLD_CAUSE_REPORT)]_endpoints.tsv w]
puts $table [join {endpoint kind buffers start launch_clock capture_clock launch capture crpr clock_to_q data hold
    uncertainty slack need skew derate own port} \t]
dict for {endpoint entry} $terms {
    lassign $entry launch capture clock_to_q data hold uncertainty pessimism slack start from to port
    set row [list $endpoint [dict get $endpoint_kind $endpoint] [dict get $endpoint_buffers $endpoint] $start $from $to]
    foreach value [list $launch $capture $pessimism $clock_to_q $data $hold $uncertainty $slack \
            {*}[need_parts $entry [dict get $nominal $endpoint] $margin]] {
        lappend row [format %.2f $value]
    }
    puts $table [join $row \t]
}
close $table
