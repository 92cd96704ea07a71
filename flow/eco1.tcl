# ============================================================================
# eco1.tcl
# Release 1.1 functional ECO on the routed 1.0 layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# 1.0 cells
# ----------------------------------------------------------------------------

# Every 1.0 cell keeps its master, place and orientation. Locked cells stay
# put through legalization, and dont_touch keeps repair off them, so repair
# of the new paths can only add buffers.
set base_cells [dict create]
set base_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set base_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {$master in $::env(FILL_CELLS)} {
        lappend base_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
# The fill comes out for the edits and goes back where no new cell landed.
foreach record $base_fill {
    odb::dbInst_destroy [$block findInst [lindex $record 0]]
}
set base_status [dict create]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "ECO: no register $name in the 1.0 layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc qn {name} {
    return [pin_net [flop $name] QN]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Sinks of a net behind its buffers and inverters, each as {iterm polarity},
# polarity 1 where the sink sees the inverse of the net.
proc leaves {net {polarity 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set flip [string match *INV* [[$inst getMaster] getName]]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[leaves [$out getNet] [expr {$polarity ^ $flip}]]
                }
            }
        } else {
            lappend found [list $iterm $polarity]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set new_cells {}
set library_masters [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        dict set library_masters [$master getName] $master
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# gate NAME MASTER OUTPUT_PIN {PIN NET ...}: a new cell and its output net
proc gate {name master output inputs} {
    global new_cells library_masters
    set inst [odb::dbInst_create [ord::get_db_block] [dict get $library_masters $master] $name]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [new_net ${name}_out]
    [$inst findITerm $output] connect $net
    lappend new_cells $inst
    return $net
}

# Moves a sink pin onto another net, with the gate that drives the new net
proc move_sink {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    dict set touched_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $net
}

set touched_nets [dict create]

# Clears a register bit wherever a new term is set, at the sinks that keep
# selects. NET is the register's QN, so a sink of polarity 0 sees the
# inverted bit and takes an OR with the term, and one of polarity 1 an AND
# with the term's inverse. Sinks on one net share one gate, and the
# register's own scan path is left as it is.
proc remap_sinks {prefix net term term_inverse keep} {
    set groups [dict create]
    foreach leaf [leaves $net] {
        lassign $leaf iterm polarity
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match eco1_* [$inst getName]]} {
            continue
        }
        if {![{*}$keep [$inst getName]]} {
            continue
        }
        dict lappend groups [list [[$iterm getNet] getName] $polarity] $iterm
    }
    set count 0
    dict for {key iterms} $groups {
        lassign $key net_name polarity
        set net [[ord::get_db_block] findNet $net_name]
        set name ${prefix}_[incr count]
        if {!$polarity} {
            set out [gate $name OR2x2_ASAP7_75t_R Y [dict create A $net B $term]]
        } else {
            set out [gate $name AND2x2_ASAP7_75t_R Y [dict create A $net B [{*}$term_inverse]]]
        }
        foreach iterm $iterms {
            move_sink $iterm $out
        }
        utl::info FLW 962 "ECO: $name gates [llength $iterms] sinks of $net_name"
    }
    if {$count == 0} {
        utl::error FLW 963 "ECO: no sink of [$net getName] to gate"
    }
}

proc anywhere {name} {
    return 1
}

proc outside_counters {name} {
    return [expr {![string match u_counters.* $name]}]
}

proc events_only {name} {
    return [string match u_events.* $name]
}

# Registers of 1.0 that the patch reads
proc write_address {bit} { qn "u_regs.u_slave.write_address\[$bit\]\$_DFF_P_" }
proc read_address  {bit} { qn "u_regs.u_slave.read_address\[$bit\]\$_DFF_P_" }
proc record_bit    {bit} { qn "u_verdict.record\[$bit\]\$_DFF_P_" }

set core_reset_n [qn {u_rst_sync_core.chain[2]$_DFF_P_}]
set axil_reset_n [qn {u_rst_sync_axil.chain[2]$_DFF_P_}]

# ----------------------------------------------------------------------------
# Register map: word 5 is a core register
# ----------------------------------------------------------------------------

# 1.0 sees a write to word 5 as one to word 4 (SEGMENTS, read-only, OKAY)
# and a read of it as one of word 1 (CONTROL), whose bits 31:1 read 0. Both
# go to the core side like any core register, and read bit 0 is replaced by
# FILTER.ENABLE below.
set write_high_a [gate eco1_write_word_a AND5x1_ASAP7_75t_R Y [dict create \
    A [write_address 15] B [write_address 14] C [write_address 13] D [write_address 12] E [write_address 11]]]
set write_high_b [gate eco1_write_word_b AND5x1_ASAP7_75t_R Y [dict create \
    A [write_address 10] B [write_address 9] C [write_address 8] D [write_address 7] E [write_address 6]]]
set write_low [gate eco1_write_word_c NOR2x1_ASAP7_75t_R Y [dict create A [write_address 4] B [write_address 2]]]
set write_filter [gate eco1_write_filter AND5x1_ASAP7_75t_R Y [dict create \
    A $write_high_a B $write_high_b C [write_address 5] D [write_address 3] E $write_low]]

set read_high_a [gate eco1_read_word_a AND5x1_ASAP7_75t_R Y [dict create \
    A [read_address 15] B [read_address 14] C [read_address 13] D [read_address 12] E [read_address 11]]]
set read_high_b [gate eco1_read_word_b AND5x1_ASAP7_75t_R Y [dict create \
    A [read_address 10] B [read_address 9] C [read_address 8] D [read_address 7] E [read_address 6]]]
set read_low [gate eco1_read_word_c NOR2x1_ASAP7_75t_R Y [dict create A [read_address 4] B [read_address 2]]]
set read_filter [gate eco1_read_filter AND5x1_ASAP7_75t_R Y [dict create \
    A $read_high_a B $read_high_b C [read_address 5] D [read_address 3] E $read_low]]

# An inverse is made only where a sink needs it, once
set inverses [dict create]
proc inverse {name net} {
    global inverses
    if {![dict exists $inverses $name]} {
        dict set inverses $name [gate $name INVx1_ASAP7_75t_R Y [dict create A $net]]
    }
    return [dict get $inverses $name]
}

remap_sinks eco1_write_map [write_address 2] $write_filter [list inverse eco1_write_filter_n $write_filter] anywhere
remap_sinks eco1_read_map [read_address 4] $read_filter [list inverse eco1_read_filter_n $read_filter] outside_counters

# ----------------------------------------------------------------------------
# ID revision 2
# ----------------------------------------------------------------------------

# ID read in the slave's ISSUE step (read_step 01) out of register reset:
# bit 0 of the response goes from 1 to 0, bit 1 from 0 to 1.
set read_step_0 [gate eco1_read_issue_a INVx1_ASAP7_75t_R Y [dict create A [qn {u_regs.u_slave.read_step[0]$_DFF_P_}]]]
set id_word_a [gate eco1_id_word_a AND5x1_ASAP7_75t_R Y [dict create \
    A $read_high_a B $read_high_b C [read_address 5] D [read_address 4] E [read_address 3]]]
set id_word_b [gate eco1_id_word_b AND3x1_ASAP7_75t_R Y [dict create \
    A [read_address 2] B [qn {u_regs.u_slave.read_step[1]$_DFF_P_}] C $axil_reset_n]]
set id_read_n [gate eco1_id_read_n NAND3x1_ASAP7_75t_R Y [dict create A $id_word_a B $id_word_b C $read_step_0]]
set id_read [gate eco1_id_read INVx1_ASAP7_75t_R Y [dict create A $id_read_n]]

set rdata_0 [flop {u_regs.u_slave.s_axil_rdata[0]$_DFF_P_}]
set rdata_1 [flop {u_regs.u_slave.s_axil_rdata[1]$_DFF_P_}]
move_sink [$rdata_0 findITerm D] [gate eco1_id_bit0 AND2x2_ASAP7_75t_R Y [dict create A [pin_net $rdata_0 D] B $id_read_n]]
move_sink [$rdata_1 findITerm D] [gate eco1_id_bit1 OR2x2_ASAP7_75t_R Y [dict create A [pin_net $rdata_1 D] B $id_read]]

# ----------------------------------------------------------------------------
# FILTER.ENABLE
# ----------------------------------------------------------------------------

# The flop sits beside write_acked, on its clock leaf and scan enable, and
# joins the scan chain right after it.
set acked [flop {u_regs.u_core.write_acked$_DFFE_PP_}]
set enable [odb::dbInst_create $block [dict get $library_masters SDFHx1_ASAP7_75t_R] {u_regs.u_core.filter_enable$_DFFE_PP_}]
lappend new_cells $enable
[$enable findITerm CLK] connect [pin_net $acked CLK]
[$enable findITerm SE] connect [pin_net $acked SE]
set enable_n [new_net eco1_filter_enable_n]
[$enable findITerm QN] connect $enable_n

set scan_next {}
foreach leaf [leaves [pin_net $acked QN]] {
    lassign $leaf iterm polarity
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_next $iterm
    }
}
if {[llength $scan_next] != 1} {
    utl::error FLW 964 "ECO: write_acked has [llength $scan_next] scan successors"
}
set scan_next [lindex $scan_next 0]
[$enable findITerm SI] connect [$scan_next getNet]
move_sink $scan_next $enable_n
utl::info FLW 965 "ECO: scan chain runs write_acked, filter_enable, [[$scan_next getInst] getName]"

set enable_q [gate eco1_filter_enable INVx1_ASAP7_75t_R Y [dict create A $enable_n]]
set request_strobe [gate eco1_filter_strobe NOR2x1_ASAP7_75t_R Y [dict create \
    A [qn {u_regs.u_slave.write_request$_DFF_P_}] B [qn {u_regs.u_slave.write_strobe[0]$_DFF_P_}]]]
set write_take [gate eco1_filter_take AND3x1_ASAP7_75t_R Y [dict create \
    A [pin_net $acked QN] B [qn {u_clear.reset_sweep$_DFFE_PP_}] C $request_strobe]]
set enable_write [gate eco1_filter_write AND2x2_ASAP7_75t_R Y [dict create A $write_take B $write_filter]]
set enable_write_n [gate eco1_filter_write_n INVx1_ASAP7_75t_R Y [dict create A $enable_write]]
set enable_held [gate eco1_filter_hold AOI22x1_ASAP7_75t_R Y [dict create \
    A1 $enable_write A2 [qn {u_regs.u_slave.write_data[0]$_DFF_P_}] B1 $enable_write_n B2 $enable_n]]
[$enable findITerm D] connect [gate eco1_filter_next AND2x2_ASAP7_75t_R Y [dict create A $enable_held B $core_reset_n]]

# FILTER read: core read bit 0 takes ENABLE for word 5, except in the
# core's counter step (read_step 01), where it takes the counter data.
# ENABLE is also gated with the read clock gate's enable, taken ahead of its
# hold buffers, so that bit 0 loads 0 for word 5 wherever the patched RTL
# does. Without it the register's D differs from the RTL's while its clock
# is gated off, and the equivalence check stays undecided on it.
set read_data_0 [flop {u_regs.u_core.read_data[0]$_DFF_P_}]
set read_gate [$block findInst {u_regs.u_core.u_read_gate.u_icg}]
if {$read_gate eq "NULL"} {
    utl::error FLW 975 "ECO: no read clock gate u_regs.u_core.u_read_gate.u_icg in the 1.0 layout"
}
set read_load [pin_net $read_gate ENA]
while {1} {
    set driver [$read_load getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 976 "ECO: [$read_load getName] has no driver"
    }
    if {![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set read_load [pin_net [$driver getInst] A]
}
utl::info FLW 977 "ECO: read clock gate enable taken from [$read_load getName]"

# The enable is a crossing path with little setup slack at the gate, so the
# tap takes a buffer of its own and adds only that buffer's pin to its load.
set read_load [gate eco1_read_load BUFx2_ASAP7_75t_R Y [dict create A $read_load]]
set core_step_0 [gate eco1_filter_read_b INVx1_ASAP7_75t_R Y [dict create A [qn {u_regs.u_core.read_step[0]$_DFFE_PP_}]]]
set not_counter [gate eco1_filter_read_c NAND2x1_ASAP7_75t_R Y [dict create \
    A $core_step_0 B [qn {u_regs.u_core.read_step[1]$_DFFE_PP_}]]]
set read_enable_n [gate eco1_filter_read_d NAND2x1_ASAP7_75t_R Y [dict create A $read_filter B $not_counter]]
set read_enable [gate eco1_filter_read_e INVx1_ASAP7_75t_R Y [dict create A $read_enable_n]]
set enable_live [gate eco1_filter_read_a AND3x1_ASAP7_75t_R Y [dict create \
    A $enable_q B $core_reset_n C $read_load]]
move_sink [$read_data_0 findITerm D] [gate eco1_filter_read AO22x1_ASAP7_75t_R Y [dict create \
    A1 [pin_net $read_data_0 D] A2 $read_enable_n B1 $read_enable B2 $enable_live]]

# ----------------------------------------------------------------------------
# Record filter
# ----------------------------------------------------------------------------

# Clean record: class 0 and flags 99:91 clear, all of them zero bits
set clean_a [gate eco1_clean_a AND5x1_ASAP7_75t_R Y [dict create \
    A [record_bit 88] B [record_bit 89] C [record_bit 90] D [record_bit 91] E [record_bit 92]]]
set clean_b [gate eco1_clean_b AND5x1_ASAP7_75t_R Y [dict create \
    A [record_bit 93] B [record_bit 94] C [record_bit 95] D [record_bit 96] E [record_bit 97]]]
set record_drop [gate eco1_record_drop AND5x1_ASAP7_75t_R Y [dict create \
    A $clean_a B $clean_b C [record_bit 98] D [record_bit 99] E $enable_q]]

# Only the event queue takes the filtered valid; RECORDS, the clear
# controller and the scan path keep record_valid.
remap_sinks eco1_record_sent [qn {u_verdict.record_valid$_DFF_P_}] $record_drop [list inverse eco1_record_drop_n $record_drop] events_only

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

# The 1.0 abstract gives clk and axil_clk USE SIGNAL; from 1.1 on they are
# clock pins, so that the chip's tree builder and checks treat them so.
foreach port {clk axil_clk} {
    [$block findBTerm $port] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects.
proc pin_center {iterm} {
    if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set placed_new {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set center [pin_center $other]
                if {$center ne ""} {
                    lappend xs [lindex $center 0]
                    lappend ys [lindex $center 1]
                }
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[lsearch -exact $placed_new $inst] < 0} {
            lappend placed_new $inst
        }
    }
}
if {[llength $placed_new] != [llength $new_cells]} {
    utl::error FLW 966 "ECO: [expr {[llength $new_cells] - [llength $placed_new]}] new cells have no place"
}

# ----------------------------------------------------------------------------
# Timing repair of the new paths
# ----------------------------------------------------------------------------

utl::info FLW 967 "ECO: [llength $new_cells] new cells"
set_dont_touch [get_cells *]
foreach inst $new_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
global_connect
detailed_placement
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        utl::error FLW 968 "ECO: [$inst getName] was not legalized"
    }
}

# Placement estimates serve the new nets, and sign-off's parasitics of the
# routed 1.0 layout replace them on every net that they name.
estimate_parasitics -placement
dict for {corner spef} $::env(ECO_PARASITICS) {
    read_spef -corner $corner $spef
}
utl::info FLW 969 "ECO: before repair, setup [sta::worst_slack -max], hold [sta::worst_slack -min]"
report_checks -path_delay min -through [get_pins eco1_*/*] -format end -group_path_count 10
report_checks -path_delay max -through [get_pins eco1_*/*] -format end -group_path_count 10

# 1.0 ends that meet hold, some of them by only a few ps, are left as they
# are: a margin would pad them with hundreds of buffers. The new ends that
# miss are aimed 10 ps past zero.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 0 -hold_beyond 10 -hold_missed_only

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Audit of the 1.0 cells
# ----------------------------------------------------------------------------

set moved 0
set resized 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed 0
dict for {name record} $base_cells {
    if {[$block findInst $name] eq "NULL" && [lindex $record 0] ni $::env(FILL_CELLS)} {
        incr removed
    }
}
utl::info FLW 970 "ECO: [llength $added] cells added, $resized resized, $moved moved, $removed removed"
if {$moved || $removed} {
    utl::error FLW 971 "ECO: a 1.0 cell moved or was removed"
}
foreach inst $added {
    $inst setPlacementStatus PLACED
}
dict for {name status} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net that lost or gained a pin are routed again.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 972 "ECO: $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

# 1.0 fill goes back, with its names, wherever it overlaps no new cell
set occupied [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $added {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set occupied [list $x [$box yMin]] 1
    }
}
set fill_back 0
set fill_left 0
foreach record $base_fill {
    lassign $record name master x y orient
    set master_object [dict get $library_masters $master]
    set clash 0
    for {set site $x} {$site < $x + [$master_object getWidth]} {incr site $site_width} {
        if {[dict exists $occupied [list $site $y]]} {
            set clash 1
            break
        }
    }
    if {$clash} {
        incr fill_left
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_back
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
utl::info FLW 974 "ECO: $fill_back fill cells back in place, $fill_left under new cells, gaps refilled"
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 973 "ECO: after routing, on the router's extraction, setup [sta::worst_slack -max], hold [sta::worst_slack -min]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
