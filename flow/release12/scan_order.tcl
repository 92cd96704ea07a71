# ============================================================================
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# The chains keep their ports and their lengths (within one flop). Each
# chain takes whole leaves of the clock tree where it can, ordered south to
# north, and the flops of one leaf follow each other by distance, so that
# almost every link joins two flops on the same leaf net. The axil_clk
# flops close one chain, which is the only one that changes clock domain.

set block [ord::get_db_block]
set chain_count 16

# Clock root of a flop, through clock gates and buffers
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by leaf
# ----------------------------------------------------------------------------

set leaves [dict create]
set leaf_domain [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set root [scan_clock_root $clock_pin]
    if {$root ni {clk axil_clk}} {
        utl::error FLW 961 "scan flop [$inst getName] is clocked from '$root'"
    }
    set leaf [[$clock_pin getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $inst $x $y]
    dict set leaf_domain $leaf $root
    incr total
}
if {$total < $chain_count} {
    utl::error FLW 962 "only $total scan flops for $chain_count chains"
}

# Leaf centroids, the clk leaves by x and the axil_clk leaves apart
set clk_leaves {}
set axil_leaves {}
set axil_flops 0
set axil_x 0.0
dict for {leaf flops} $leaves {
    set x_sum 0.0
    set y_sum 0.0
    foreach flop $flops {
        set x_sum [expr {$x_sum + [lindex $flop 1]}]
        set y_sum [expr {$y_sum + [lindex $flop 2]}]
    }
    set count [llength $flops]
    set entry [list $leaf [expr {$x_sum / $count}] [expr {$y_sum / $count}] $count]
    if {[dict get $leaf_domain $leaf] eq "clk"} {
        lappend clk_leaves $entry
    } else {
        lappend axil_leaves $entry
        incr axil_flops $count
        set axil_x [expr {$axil_x + $x_sum}]
    }
}
set clk_leaves [lsort -real -index 1 $clk_leaves]

# ----------------------------------------------------------------------------
# Chain lengths and the chain that takes the axil_clk flops
# ----------------------------------------------------------------------------

set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}
if {$axil_flops > [lindex $lengths end]} {
    utl::error FLW 963 "$axil_flops axil_clk scan flops do not fit one chain of [lindex $lengths end]"
}

# The chain whose strip of clk leaves lies nearest the axil_clk flops
set axil_chain -1
if {$axil_flops} {
    set axil_x [expr {$axil_x / $axil_flops}]
    set best ""
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clk_share [expr {[lindex $lengths $chain] - $axil_flops}]
        set flops 0
        set x_sum 0.0
        foreach entry $clk_leaves {
            lassign $entry leaf x y count
            if {$flops >= $start && $flops < $start + $clk_share} {
                set x_sum [expr {$x_sum + $x * $count}]
            }
            incr flops $count
        }
        set distance [expr {abs($x_sum / max(1, $clk_share) - $axil_x)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set axil_chain $chain
        }
        incr start [lindex $lengths $chain]
    }
}

# ----------------------------------------------------------------------------
# Flop order
# ----------------------------------------------------------------------------

# Flops of a list of leaves, south to north by leaf centroid, each leaf's
# flops by nearest neighbour from the last flop placed
proc leaf_walk {entries leaves last_x last_y} {
    set order {}
    foreach entry [lsort -real -index 2 $entries] {
        set remaining [dict get $leaves [lindex $entry 0]]
        while {[llength $remaining]} {
            set best 0
            set best_distance ""
            set index 0
            foreach flop $remaining {
                set distance [expr {abs([lindex $flop 1] - $last_x) + abs([lindex $flop 2] - $last_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            set flop [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            lappend order [lindex $flop 0]
            set last_x [lindex $flop 1]
            set last_y [lindex $flop 2]
        }
    }
    return $order
}

# The clk leaves are dealt to the chains in x order. A leaf that straddles
# the end of a chain is split there.
set chains {}
set queue $clk_leaves
set pending_leaf ""
set pending_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [lindex $lengths $chain]
    if {$chain == $axil_chain} {
        set room [expr {$room - $axil_flops}]
    }
    set members [dict create]
    set entries {}
    while {$room > 0} {
        if {![llength $pending_flops]} {
            set queue [lassign $queue entry]
            set pending_leaf [lindex $entry 0]
            set pending_flops [lsort -integer -index 2 [dict get $leaves $pending_leaf]]
        }
        set take [expr {min($room, [llength $pending_flops])}]
        set part [lrange $pending_flops 0 [expr {$take - 1}]]
        set pending_flops [lrange $pending_flops $take end]
        incr room -$take
        set name "$pending_leaf/$chain"
        dict set members $name $part
        set x_sum 0.0
        set y_sum 0.0
        foreach flop $part {
            set x_sum [expr {$x_sum + [lindex $flop 1]}]
            set y_sum [expr {$y_sum + [lindex $flop 2]}]
        }
        lappend entries [list $name [expr {$x_sum / $take}] [expr {$y_sum / $take}] $take]
    }
    set order [leaf_walk $entries $members 0 0]
    if {$chain == $axil_chain} {
        set axil_members [dict create]
        foreach entry $axil_leaves {
            dict set axil_members [lindex $entry 0] [dict get $leaves [lindex $entry 0]]
        }
        lassign [[lindex $order end] getLocation] last_x last_y
        lappend order {*}[leaf_walk $axil_leaves $axil_members $last_x $last_y]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Old links off
# ----------------------------------------------------------------------------

# The head of each chain is the net past the scan input's buffers and
# inverter pairs that reaches the first scan input pin.
proc chain_head {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$port eq "NULL" || $buffer eq "NULL"} {
        utl::error FLW 964 "scan port or output buffer of chain $chain missing"
    }
    set head [chain_head [$port getNet]]
    if {$head eq ""} {
        utl::error FLW 965 "no scan input pin behind scan_in\[$chain\]"
    }
    lappend heads $head
    lappend tails [$buffer findITerm A]
}
foreach order $chains {
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
}
foreach tail $tails {
    set buffer [$tail getInst]
    $buffer setDoNotTouch 0
    $tail disconnect
}

# ----------------------------------------------------------------------------
# New links
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
set domain_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [lindex $heads $chain]
    set order [lindex $chains $chain]
    set leaf_changes 0
    set last_leaf ""
    set last_domain ""
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set domain [dict get $leaf_domain $leaf]
        if {$last_leaf ne "" && $leaf ne $last_leaf} {
            incr leaf_changes
        }
        if {$last_domain ne "" && $domain ne $last_domain} {
            incr domain_changes
            utl::info FLW 966 "scan chain $chain changes from $last_domain to $domain at [$inst getName]"
        }
        puts $report "$chain [$inst getName] $leaf $domain"
        set last_leaf $leaf
        set last_domain $domain
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    [lindex $tails $chain] connect $net
    [[lindex $tails $chain] getInst] setDoNotTouch 1
    utl::info FLW 967 "scan chain $chain: [llength $order] flops, [expr {$leaf_changes + 1}] leaves"
}
close $report
utl::info FLW 968 "$domain_changes scan chain links change clock domain"

# ----------------------------------------------------------------------------
# Dead scan wiring
# ----------------------------------------------------------------------------

# Nets left with a driver alone, and buffers that drove old links only, go.
set removed 1
set removed_buffers 0
while {$removed} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed_buffers
            set removed 1
        } elseif {[string match *_scan [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
}
utl::info FLW 969 "$removed_buffers buffers of old scan links removed"
