# ==============================================================================
# sre_func.sdc        Revision D0 functional mode at 125 MHz
# ==============================================================================

set stream_inputs   [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set band_inputs     [get_ports {m_axis_tready}]
set host_inputs     [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set host_test_in    [get_ports {scan_in[0]}]
set test_inputs     [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set stream_outputs  [get_ports {s_axis_tready}]
set band_outputs    [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set host_outputs    [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set host_test_out   [get_ports {scan_out[0]}]
set test_outputs    [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set resets          [get_ports {rst_n axil_rst_n}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# axil_clk is clk divided by two outside the block, its rising edges on every
# other clk edge at the pins, so both are timed together from time 0
create_clock -name clk      -period 8.0    -waveform {0 4.0}    [get_ports clk]
create_clock -name axil_clk -period 16.0   -waveform {0 8.0}    [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: input stream (west) and output stream (east)
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 3.8 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.8 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

set_input_delay  {*}$core_clock -max 4.2 $band_inputs
set_input_delay  {*}$core_clock -min 0.0 $band_inputs
set_output_delay {*}$core_clock -max 4.2 $band_outputs
set_output_delay {*}$core_clock -min 0.0 $band_outputs

# Chains 1 to 7 carry no data in this mode and get half a cycle
set_input_delay  {*}$core_clock -max 4.0 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 4.0 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# ------------------------------------------------------------------------------
# axil_clk: AXI4-Lite and interrupt (north)
# ------------------------------------------------------------------------------

set host_clock [at_mean_arrival axil_clk]

set_input_delay  {*}$host_clock -max 7.5 $host_inputs
set_input_delay  {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 7.5 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# Chain 0 carries no data in this mode and gets half a cycle
set_input_delay  {*}$host_clock -max 8.0 $host_test_in
set_input_delay  {*}$host_clock -min 0.0 $host_test_in
set_output_delay {*}$host_clock -max 8.0 $host_test_out
set_output_delay {*}$host_clock -min 0.0 $host_test_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset port reaches the clear pins of its own domain's two-stage
# synchronizer, the first stage of its level synchronizer on clk, which has
# no clear, and the data pins of the flops in its own domain that send events
# to the other one, which flip only while the port is high. Through the
# clear arcs it reaches only flops of its own domain, since the flops that
# the other domain samples clear at clock edges. The ports have no clock, so
# the bound replaces a port delay and keeps their wires short.
set_max_delay 4.0 -ignore_clock_latency -from $resets

# Assertion has no clock edge, and a level synchronizer's first stage may go
# metastable on a port change that its second stage resolves, so the reset
# ports keep no hold check
set_false_path -hold -from $resets
