# ============================================================================
# outline.tcl
# Die and core outline from the netlist area
# ============================================================================

# The core is sized for 48% utilization counting cells, taps and macros,
# with the scan flops at their swapped size, and is 1.5 times as tall as
# wide. The result goes to DIE_AREA and CORE_AREA for the floorplan step.

# The floorplan step resizes cells before any later step sets the
# don't-use list, so it is set here first.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavor]
        && ![string match *u_rst_sync* $name] && ![string match *reset_sync* $name]} {
        set scan_area [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set utilization 0.48
set aspect      1.5
set site_width  0.054
set margin      2.16
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# Taps depend on the core size: one every 25 um of each row and one at
# each end, so the size is found by a few rounds.
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
for {set round 0} {$round < 5} {incr round} {
    set width [expr {sqrt($core_area / $aspect)}]
    set height [expr {$width * $aspect}]
    set taps [expr {($height / 0.270) * (ceil($width / 25.0) + 2)}]
    set core_area [expr {($placed_area + $taps * $tap_area) / $utilization}]
}

# Whole sites across. The height is a multiple of 4.32 um, which holds
# whole row pairs for the followpin rails and whole 48 nm M4 tracks, so a
# macro flush with the top edge keeps its pins on track.
set height_step 4.32
set width  [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set height [expr {$height_step * round(sqrt($core_area / $aspect) * $aspect / $height_step)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

utl::info FLW 921 [format "outline: cells %.0f um2, scan growth %.0f, macros %.0f, taps %.0f; core %.2f x %.2f um" \
    $cell_area $scan_growth $macro_area [expr {$taps * $tap_area}] $width $height]
