# ============================================================================
# macros.tcl
# SRAM and register file placement
# ============================================================================

# All macro pins sit on the west edge in R0, so MY turns them east. Each
# band holds two facing pairs (MY, channel, R0): one pair flush with the
# west core edge, one flush with the east edge. The channels are wide
# enough for rows with taps and for the SRAM input buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set channel 16.2
set edge_clearance 14.0

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bands of facing pairs
# ----------------------------------------------------------------------------

proc place_band {insts y core_left core_right channel edge_clearance} {
    if {[llength $insts] != 4} {
        utl::error FLW 931 "expected 4 macros for a band, found [llength $insts]"
    }
    lassign [size_of [lindex $insts 0]] width height
    set pair_width [expr {2 * $width + $channel}]
    set gap [expr {$core_right - $core_left - 2 * $pair_width}]
    if {$gap < $edge_clearance} {
        utl::error FLW 932 [format "core too narrow for two SRAM pairs (gap %.1f um)" $gap]
    }
    set west_pair $core_left
    set east_pair [expr {$core_right - $pair_width}]
    put [lindex $insts 0] $west_pair $y MY
    put [lindex $insts 1] [expr {$west_pair + $width + $channel}] $y R0
    put [lindex $insts 2] $east_pair $y MY
    put [lindex $insts 3] [expr {$east_pair + $width + $channel}] $y R0
    return $height
}

set state_srams   [macros_of fakeram_256x128]
set counter_srams [macros_of fakeram_256x64]
set event_banks   [macros_of fakeregfile_128x64]

set south_height [place_band $state_srams $core_bottom $core_left $core_right $channel $edge_clearance]
lassign [size_of [lindex $counter_srams 0]] counter_width counter_height
set north_height [place_band $counter_srams [expr {$core_top - $counter_height}] \
    $core_left $core_right $channel $edge_clearance]

# ----------------------------------------------------------------------------
# Event queue banks
# ----------------------------------------------------------------------------

# Flush with the east edge, pins west, one at each end of the middle band
# so that the evt_ pins and the output buffer lie between them. By name
# order u_bank_hi comes first and goes north.
if {[llength $event_banks] != 2} {
    utl::error FLW 933 "expected 2 event queue banks, found [llength $event_banks]"
}
lassign [size_of [lindex $event_banks 0]] bank_width bank_height
set middle_bottom [expr {$core_bottom + $south_height}]
set middle_top    [expr {$core_top - $north_height}]
# Each bank stands 2.16 um (8 rows) off the SRAM band beside it. Flush
# with the band, the router could not clear a spacing fault between the
# bank's lowest pin and the SRAM's obstruction.
set band_gap 2.16
if {$middle_top - $middle_bottom < 2 * ($bank_height + $band_gap) + $edge_clearance} {
    utl::error FLW 934 "middle band too low for the event queue banks"
}
set bank_x [expr {$core_right - $bank_width}]
set bank_rows [list [expr {$middle_bottom + $band_gap}] [expr {$middle_top - $band_gap - $bank_height}]]
foreach inst [lreverse $event_banks] y $bank_rows {
    put $inst $bank_x $y R0
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# A soft blockage beside each pin edge keeps the global placer's logic out
# of room meant for the buffers that hold and repair put on the macro
# inputs: five BUFx2 per input at half density.
set buffer_area [expr {0.324 * 0.270}]
set row_halo 1.0
foreach inst [concat $state_srams $counter_srams $event_banks] {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set x_min [expr {double([$box xMin]) / $dbu}]
    set x_max [expr {double([$box xMax]) / $dbu}]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    set strip [expr {$inputs * 5 * $buffer_area / (($y_max - $y_min) * 0.5)}]
    set strip [expr {0.054 * ceil($strip / 0.054)}]
    if {[$inst getOrient] eq "MY"} {
        set low [expr {$x_max + $row_halo}]
        set high [expr {$low + $strip}]
    } else {
        set high [expr {$x_min - $row_halo}]
        set low [expr {$high - $strip}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round($low * $dbu)}] [expr {round($y_min * $dbu)}] \
        [expr {round($high * $dbu)}] [expr {round($y_max * $dbu)}]]
    $blockage setSoft
    utl::info FLW 935 [format "%s %s, %d inputs, buffer strip %.2f um" [$inst getName] [$inst getOrient] $inputs $strip]
}
