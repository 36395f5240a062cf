source flow/top/libraries.tcl
source flow/top/reports.tcl
source flow/top/clocks.tcl
set out $::env(TOP_STAGE_DIR)

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)

# global route, which stops on overflow
# the slices' views block M1 to M5 over each slice, so only M6 and M7 cross them
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_corners $out/timing_global_route.txt

# a miss that the repairs after the tree left needs a new placement, not a detailed route
set worst 1e6
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
if {$worst < -45.0} {
  error "setup misses by [format %.1f [expr {-$worst}]] ps on global routes"
}

# detailed route; the kit's technology file states no antenna rules, so there is nothing to repair first
# and the antenna check refuses to run
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# the clk trunks route some 40 ps faster at the slow corner than their global routes foretell, and delay
# cells don't, so the chains and trims are set again on extracted wires: first the spine's chain to the latest
# slice, then each slice's trim to the spine's mean, then the aclk chain; a chain's count of cells taken out
# or added is the one whose larger gap over the corners is least, at the step that one cell makes
source flow/top/settings.tcl
proc reroute {out} {
  global platform
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/routed.spef
  read_spef $out/routed.spef
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
set port_pins [top_port_registers]

set chain [spine_chain]
set gaps [spine_gaps $port_pins]
set change [chain_change $chain $gaps]
puts [format "spine chain of %d cells, %.1f and %.1f ps before the latest slice, changed by %d" [llength $chain] {*}$gaps $change]
if {$change != 0} {
  global_route -start_incremental
  if {$change < 0} {
    remove_buffers [get_cells [lmap inst [lrange $chain 0 [expr {-$change - 1}]] { $inst getName }]]
  }
  for {set i 0} {$i < $change} {incr i} {
    delay_spine $chain_cell
  }
  reroute $out
}

global_route -start_incremental
if {[retrim_slice_clocks $port_pins $trim_cells $trim_slew]} {
  reroute $out
} else {
  global_route -end_incremental
}

set chain [aclk_chain]
set gaps [aclk_gaps $port_pins]
set change [chain_change $chain $gaps]
puts [format "aclk chain of %d cells, %.1f and %.1f ps before clk, changed by %d" [llength $chain] {*}$gaps $change]
if {$change != 0} {
  global_route -start_incremental
  if {$change < 0} {
    remove_buffers [get_cells [lmap inst [lrange $chain 0 [expr {-$change - 1}]] { $inst getName }]]
  }
  for {set i 0} {$i < $change} {incr i} {
    delay_aclk
  }
  reroute $out
}

# one round of repair on extracted wires, then the changed nets are routed again; sign-off's own
# extraction read the clock gates' enables some 10 ps later than this one, and the trace inputs' hold
# some 4 ps tighter, so setup keeps 10 ps and hold 6
report_corners $out/timing_routed.txt
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_missed_hold 6

# shift mode, for hold alone: the tester's reset and register ports reach the synchronizers and the
# register interface without the false paths of the functional mode
set_mode shift
read_sdc $::env(TOP_SHIFT_SDC)
report_corners $out/timing_routed_shift.txt
repair_missed_hold 6
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set report [open $out/route_drc.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $report]]"
close $report

write_db $out/routed.odb
