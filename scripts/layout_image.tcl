# ============================================================================
# layout_image.tcl
# Small picture of the routed layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Outside the GUI, save_image takes one display setting. Hiding the VDD
# straps leaves every other M5 to M9 strap out of the picture.
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -display_option {Nets/Power false} -resolution [expr {$width_um / 360.0}] $::env(IMAGE_FILE)
