# ============================================================================
# layout_settings.tcl
# laypnr settings kept in the layout database
# ============================================================================

# Repair would otherwise buffer resets, SRAM inputs and wires over the
# macros against crosstalk, which no limit of the block asks for.
set_signoff_parts -noise_cures 0
