source flow/slice/libraries.tcl
source flow/slice/settings.tcl
set out $::env(SLICE_STAGE_DIR)

read_db $::env(SLICE_CTS)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules

# global route, which stops on overflow
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

puts "global route, before repair"
source flow/slice/report.tcl

# repair on global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

puts "global route, after repair"
source flow/slice/report.tcl

# a miss that repair on global routes leaves needs a new placement, not a detailed route
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
if {$worst < -$largest_route_miss} {
  error "setup misses by [format %.1f [expr {-$worst}]] ps after repair on global routes"
}

# detailed route; the kit's technology file states no antenna rules, so there is nothing to repair first
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# fill, then the router's own count of what is left
# the hold buffer strips are blockages for placement alone; left in, they keep fill out and split the rows'
# n-wells into pieces that reach no tap
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

router_rule_check $out/check_drc.rpt
set report [open $out/check_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
puts "wiring faults: [wiring_faults]"

write_db $out/route.odb
write_def $out/route.def
