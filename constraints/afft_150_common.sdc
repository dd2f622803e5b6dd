# ----------------------------------------------------------------------------
# afft_150_common.sdc    Budgets, derates and resets shared by every mode of the speed grade afft_150
# ----------------------------------------------------------------------------

# The mode file creates the clocks and sets the case analysis before it sources this file.

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The SoC holds the skew between the clk and axil_clk pins within 100 ps at every corner (integration notes,
# Section 2), and the paths between the two clocks carry it on top of the margins above, in both directions.
# An inter-clock uncertainty takes the place of the clocks' own on those paths, so it is their figure plus
# 0.1 ns.
set_clock_uncertainty -from [get_clocks clk]      -to [get_clocks axil_clk] -setup 0.35
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk]      -setup 0.35
set_clock_uncertainty -from [get_clocks clk]      -to [get_clocks axil_clk] -hold  0.15
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk]      -hold  0.15

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# ----------------------------------------------------------------------------
# clk: input stream
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_clock -max 3.3 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.3 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# clk: output stream
# ----------------------------------------------------------------------------

set result_inputs  [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

set_input_delay  {*}$core_clock -max 3.8 $result_inputs
set_input_delay  {*}$core_clock -min 0.0 $result_inputs
set_output_delay {*}$core_clock -max 3.8 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# axil_clk: register interface and interrupt
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                 s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                 s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

set_input_delay  {*}$register_clock -max 8.3 $register_inputs
set_input_delay  {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 8.3 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chain 0 shifts on axil_clk and chains 1 to 7 on clk; the enables reach registers of both clocks. The test
# ports take the budget of the stream ports, which the shift period leaves far behind.
set register_chain_in  [get_ports {scan_in[0]}]
set register_chain_out [get_ports {scan_out[0]}]
set core_chain_in      [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out     [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls      [get_ports {scan_en scan_mode}]

set_input_delay  {*}$register_clock -max 3.3 $register_chain_in
set_input_delay  {*}$register_clock -min 0.0 $register_chain_in
set_output_delay {*}$register_clock -max 3.3 $register_chain_out
set_output_delay {*}$register_clock -min 0.0 $register_chain_out
set_input_delay  {*}$core_clock     -max 3.3 $core_chain_in
set_input_delay  {*}$core_clock     -min 0.0 $core_chain_in
set_output_delay {*}$core_clock     -max 3.3 $core_chain_out
set_output_delay {*}$core_clock     -min 0.0 $core_chain_out

set_input_delay  {*}$core_clock     -max 3.3 $test_controls
set_input_delay  {*}$core_clock     -min 0.0 $test_controls
set_input_delay  {*}$register_clock -max 3.3 $test_controls -add_delay
set_input_delay  {*}$register_clock -min 0.0 $test_controls -add_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins are asynchronous. Each is timed from the edge of the clock of its synchronizer only so that
# its paths count as constrained; the bounds below replace that timing.
set_input_delay {*}$core_clock     0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports axil_rst_n]

# rst_n enters a two-flop synchronizer on clk: bound its wire to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the timing of rst_n, so no hold check applies to it
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n enters a three-flop synchronizer on axil_clk: bound its wire to one axil_clk period
set_max_delay $axil_clk_period -ignore_clock_latency -from [get_ports axil_rst_n]
# The synchronizer resolves the timing of axil_rst_n, so no hold check applies to it
set_false_path -hold -from [get_ports axil_rst_n]
