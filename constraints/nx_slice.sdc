set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set_units -time ps -capacitance fF

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 889 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is a static test pin, high only while the chains shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link, register bus, reset and scan
set spine_inputs [get_ports {rst_n rec_valid rec_data[*] reg_valid reg_write reg_address[*] reg_write_data[*] scan_in[*]}]
set spine_outputs [get_ports {rec_credit bar_done reg_ready reg_read_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 612 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs
set_output_delay {*}$outside -max 612 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# cluster ports
set_input_delay {*}$outside -max 450 [get_ports {clu_credit[*]}]
set_input_delay {*}$outside -min 20 [get_ports {clu_credit[*]}]
set_output_delay {*}$outside -max 450 [get_ports {clu_valid[*] clu_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {clu_valid[*] clu_data[*]}]

# trace bus
set_input_delay {*}$outside -max 405 [get_ports {trace_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {trace_in[*]}]
set_output_delay {*}$outside -max 405 [get_ports {trace_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {trace_out[*]}]
