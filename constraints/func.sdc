# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

set clk_period  1000
set axil_period 2000

# Scan ports have no functional budget. Half a clk period keeps their
# paths timed while scan_en is low.
set stream_budget   650
set event_budget    450
set register_budget 800
set scan_budget     500

source constraints/clocks.sdc
source constraints/ports.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock     0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports axil_rst_n]

# rst_n and axil_rst_n are asynchronous at the pins and feed only the first stage of their reset synchronizer, so each is bounded to one period of its clock with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_rst_n]
# The same two inputs have no hold relation to either clock because their synchronizers absorb any arrival time.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en is tied low in functional operation, which selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
