# ============================================================================
# hold_repair.tcl
# Hold repair with one delay cell
# ============================================================================

# The other buffers that may be used are barred for the hold repair alone,
# so that it pads with HOLD_BUFFER_CELL, and are freed again after it.
# Cells off the approved list stay barred.
set other_buffers {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] && ![get_property $lib_cell dont_use]
        && [get_name $lib_cell] ne $::env(HOLD_BUFFER_CELL)} {
        lappend other_buffers $lib_cell
    }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
unset_dont_use $other_buffers
