source flow/top/libraries.tcl
source flow/top/reports.tcl
set out $::env(TOP_STAGE_DIR)

read_db $out/scan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(TOP_DONT_USE)

# grid and constraints complete
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
  error "constraints leave gaps, see check_setup.rpt"
}

# clock gates must be held open while the chains shift
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr clock_gates
  }
}
puts "clock gates: $clock_gates"

# port buffers
# both directions are named, so every port that switches gets its own buffer in the edge strip
buffer_ports -inputs -outputs

# global placement
# the target density leaves room for the cells of later ECOs near every path, and the placer
# leaves the netlist alone, since its own buffering strings long chains on the 400 um nets
# between the spine and the outer slices that later repair can't undo
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0
estimate_parasitics -placement

# scan_en reaches every scan flop and clock gate but is held by case analysis, which repair skips
# unless told; the fanout limit makes it build scan_en's buffer tree
set_max_fanout 32 [current_design]
repair_design_with_held_ports
global_connect
detailed_placement
write_db $out/global.odb

# timing repair
# the long nets to the outer slices run on M6 and M7, which the placement estimate prices at
# an average layer, so setup is repaired on global routes
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
detailed_placement
global_connect
check_placement -verbose

# reports
global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $out/place_setup.rpt
report_design_area

# room kept for the clear-on-read counter on the register read path
report_read_path
report_cells

write_db $out/placed.odb
write_def $out/placed.def
