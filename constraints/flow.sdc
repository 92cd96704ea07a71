# ============================================================================
# flow.sdc
# Layout constraints covering both modes
# ============================================================================

# The layout steps time the functional clocks with scan_en left free, so
# that shift paths through the scan inputs also get hold repair. The
# sign-off modes hold scan_en by case analysis instead.
set clk_period  1000
set axil_period 2000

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

# rst_n and axil_rst_n are asynchronous at the pins and feed only the first stage of their reset synchronizer, so each is bounded to one period of its clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_rst_n]
# Hold from the two reset pins is kept, unlike in the functional mode, because the shift mode times it.

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0            [get_ports scan_en]
