# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

set clk_period  10000
set axil_period 10000

set stream_budget   5000
set event_budget    5000
set register_budget 5000
set scan_budget     5000

source constraints/clocks.sdc
source constraints/ports.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock     -max 5000 [get_ports rst_n]
set_input_delay {*}$core_clock     -min 0    [get_ports rst_n]
set_input_delay {*}$register_clock -max 5000 [get_ports axil_rst_n]
set_input_delay {*}$register_clock -min 0    [get_ports axil_rst_n]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0    [get_ports scan_en]

# scan_en is held high for the whole shift, which selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
