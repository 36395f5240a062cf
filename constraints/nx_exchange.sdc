# clocks
create_clock -name clk -period 889 -waveform {0 444.5} [get_ports clk]
create_clock -name aclk -period 1778 -waveform {0 889} [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chip aligns the clk and aclk ports within 5 ps, which every path between them carries on top
set_clock_uncertainty -setup 32 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 32 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 13 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 13 -from [get_clocks aclk] -to [get_clocks clk]

# mode
# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# resets pass through their synchronizers, not the test bypass
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the macros have a typical view only, and the top holds them only inside the slices, so the
# derate is set where their libraries are loaded and an empty list never reaches the command
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk]

# producer ports
set_input_delay {*}$core -max 480 [get_ports {prod_valid[*] prod_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {prod_valid[*] prod_data[*]}]
set_output_delay {*}$core -max 480 [get_ports {prod_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {prod_ready[*]}]

# step
set_output_delay {*}$core -max 445 [get_ports {step_done step_skipped}]
set_output_delay {*}$core -min 0 [get_ports {step_done step_skipped}]

# cluster ports
set_input_delay {*}$core -max 400 [get_ports {clu_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {clu_credit[*]}]
set_output_delay {*}$core -max 400 [get_ports {clu_valid[*] clu_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {clu_valid[*] clu_data[*]}]

# trace bus
set_input_delay {*}$core -max 355 [get_ports {trace_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {trace_in[*]}]
set_output_delay {*}$core -max 355 [get_ports {trace_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {trace_out[*]}]

# axi4-lite
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$register_clock -max 890 $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max 890 $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs

# test
# chain 19 runs through the aclk registers, so its two ports count from their clock
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
  scan_in[18]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 445 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 445 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_input_delay {*}$register_clock -max 445 [get_ports {scan_in[19]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$core -max 445 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_output_delay {*}$register_clock -max 445 [get_ports {scan_out[19]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[19]}]

# resets
# rst_n and aresetn are asynchronous and reach only the first synchronizer stage while test_mode
# is 0, so they keep a one-period bound in place of a port budget and have no hold check
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports aresetn]
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
