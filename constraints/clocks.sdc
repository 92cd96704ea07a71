# ============================================================================
# clocks.sdc
# Core and register clocks, margins and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Periods in ps come from the mode file. axil_clk is divided by two from clk
# in the chip, with rising edges on alternate clk rising edges, so both start
# at 0 and are timed as related clocks.
create_clock -name clk      -period $clk_period  -waveform [list 0 [expr {$clk_period / 2.0}]]  [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2.0}]] [get_ports axil_clk]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins are fed from separate chip-level branches, so 50 ps of pin skew is added to every transfer between them.
set_clock_uncertainty -setup 80 -from [get_clocks clk]      -to [get_clocks axil_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  58 -from [get_clocks clk]      -to [get_clocks axil_clk]
set_clock_uncertainty -hold  58 -from [get_clocks axil_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views are typical only, so they get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
