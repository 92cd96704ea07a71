# ============================================================================
# scan_stitch.tcl
# Stitch sixteen scan chains by location
# ============================================================================

# The flops are cut into 16 vertical strips of equal count (within one
# flop), and each strip is one chain, walked south to north. Inside a
# chain the axil_clk flops follow the clk flops, so a chain changes clock
# domain at most once. SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set chain_count 16
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Clock root of a flop, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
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
# Scan flops and their places
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk axil_clk}} {
        utl::error FLW 911 "scan flop [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [expr {$root eq "clk" ? 0 : 1}]]
}
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 912 "only $total scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set by_x [lsort -integer -index 1 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    # Tcl sorts are stable, so the domain sort keeps the south-north order.
    set ordered [lsort -integer -index 2 $members]
    set ordered [lsort -integer -index 3 $ordered]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 913 "scan port of chain $chain missing"
    }

    # Chain input
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # Chain output: the tie that held scan_out low goes, and the last flop
    # drives the port through a buffer of its own. A shared net would leave
    # the port unbuffered wherever the flop also drives a functional output,
    # and the buffer is kept from the timing-driven placer's buffer removal.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        set others [$old_net getITerms]
        if {[llength $others] == 1 && [llength [$old_net getBTerms]] == 0} {
            set driver [[lindex $others 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
        }
    }
    # Names without brackets: the DEF carries a bracket in an instance name
    # unescaped, and the SPEF escaped, so the two no longer match.
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    $buffer setLocation {*}[[lindex $ordered end 0] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    utl::info FLW 914 "scan chain $chain: [llength $ordered] flops"
}
