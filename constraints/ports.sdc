# ============================================================================
# ports.sdc
# Port drivers, loads and budgets by interface
# ============================================================================

# Budgets in ps come from the mode file and count from the mean clock
# arrival at the port registers.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# ----------------------------------------------------------------------------
# Payload stream, west edge
# ----------------------------------------------------------------------------

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay  {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay  {*}$core_clock -min 0              $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0              [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Verdict records, east edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max $event_budget [get_ports evt_ready]
set_input_delay  {*}$core_clock -min 0             [get_ports evt_ready]
set_output_delay {*}$core_clock -max $event_budget [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$core_clock -min 0             [get_ports {evt_data[*] evt_valid}]

# ----------------------------------------------------------------------------
# AXI4-Lite slave, north edge
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                 s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                 s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$register_clock -max $register_budget $register_inputs
set_input_delay  {*}$register_clock -min 0                $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0                $register_outputs

# ----------------------------------------------------------------------------
# Scan chains, south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0            [get_ports {scan_out[*]}]
