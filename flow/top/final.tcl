source flow/top/libraries.tcl
source flow/top/reports.tcl
set out $::env(TOP_STAGE_DIR)

read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# fill, then the router's own count of what is left
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

router_rule_check $out/final_drc.rpt
set report [open $out/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
puts "wiring faults: [wiring_faults]"

# the database and the DEF are written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# parasitics; the kit has one set of extraction rules, so the three corners share them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $out/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_$corner.spef
}

# timing at both corners on the extracted wires
report_corners $out/final_timing.txt
report_read_path
report_clock_arrival $out/clocks_final.txt
report_cells
report_design_area
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} > $out/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} > $out/final_hold.rpt

# shift mode
set_mode shift
read_sdc $::env(TOP_SHIFT_SDC)
report_corners $out/final_timing_shift.txt
