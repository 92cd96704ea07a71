# ============================================================================
# scan_swap.tcl
# Replace plain flops by scan flops
# ============================================================================

# Every DFFHQNxN becomes an SDFHxN of the same flavor with SE on scan_en.
# The reset synchronizers stay plain flops, off the chains. Swapping the
# master in place is refused because the pin counts differ, so each flop
# is rebuilt under its own name. SI is left open until the chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} {
        continue
    }
    set name [$inst getName]
    if {[string match *u_rst_sync* $name] || [string match *reset_sync* $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no scan flop SDFHx${size}_ASAP7_75t_$flavor"
    }

    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 903 "scan swap: $swapped flops now SDFH, $kept synchronizer flops left plain"
