# ==============================================================================
# sre_shift.sdc        Scan shift at 25 MHz on both clock ports
# ==============================================================================

set host_inputs   [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n scan_in[0]}]
set host_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[0]}]
set core_inputs   [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs  [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester's scan clock arrives on both clock ports in phase
create_clock -name clk      -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name axil_clk -period 40.0 -waveform {0 20.0} [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every flop takes its scan input, clock gates open, resets from the pins
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: stream ports, clk-domain resets and chains 1 to 7
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 16.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# ------------------------------------------------------------------------------
# axil_clk: AXI4-Lite, interrupt, its reset and chain 0
# ------------------------------------------------------------------------------

set host_clock [at_mean_arrival axil_clk]

set_input_delay  {*}$host_clock -max 16.0 $host_inputs
set_input_delay  {*}$host_clock -min 0.0  $host_inputs
set_output_delay {*}$host_clock -max 16.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0  $host_outputs
