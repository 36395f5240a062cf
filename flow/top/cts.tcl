source flow/top/libraries.tcl
source flow/top/reports.tcl
source flow/top/clocks.tcl
source flow/top/settings.tcl
set out $::env(TOP_STAGE_DIR)

read_db $out/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform's clock wire value is a thin layer's; the trunks run on M5 and above
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock trees
# the slices' clk pins get a trunk of their own from the clk port, built after the spine's tree; the skew bound
# of the spine's tree is that of the port registers
set slice_pins [detach_slice_clocks]
unset_dont_use [get_lib_cells $tree_cells]
bounded_clock_tree 30 {} -buf_list $tree_cells -root_buf $tree_root
slice_trunk $slice_pins $tree_root
detailed_placement
estimate_parasitics -placement
# a revision's stage script may name the trunk's cells in trunk_cells before it sources this one
if {![info exists trunk_cells]} {
  set trunk_cells $tree_cells
}
bounded_clock_tree 15 {} -clk_nets slice_clock -buf_list $trunk_cells
set_dont_use [get_lib_cells $tree_cells]
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# one arrival for the registers on port paths of both levels: the spine's tree waits behind a delay chain for
# the latest slice's port registers, counting the slice's own latency from its views, and each other slice's
# clock is then trimmed to the spine's mean; cells are added to the chain one at a time while the larger of
# the two corners' gaps shrinks, and the first that widens it is taken out
global_route
estimate_parasitics -global_routing
set port_pins [top_port_registers]
set gaps [spine_gaps $port_pins]
while {[llength [spine_chain]] < 60} {
  set cell [delay_spine $chain_cell]
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  set next [spine_gaps $port_pins]
  if {[widest $next] >= [widest $gaps]} {
    remove_buffers [get_full_name $cell]
    global_route
    estimate_parasitics -global_routing
    break
  }
  set gaps $next
}
puts [format "spine delayed by %d cells: %.1f ps (slow) and %.1f ps (fast) before the latest slice's port registers" \
  [llength [spine_chain]] {*}$gaps]
trim_slice_clocks $port_pins $trim_cells $trim_slew
detailed_placement

# the aclk tree is small and would reach its registers some 500 ps before clk reaches the spine's, so
# buffers at its root delay it to the clk registers' mean; clk to aclk paths then see only the trees'
# skew, and hold repair needs no delay cells on them; the chain's cells and the clk tree's wires scale
# differently from slow to fast, so cells are added one at a time while the larger of the two corners'
# gaps shrinks, and the first that widens it is taken out
global_route
estimate_parasitics -global_routing
set gaps [aclk_gaps $port_pins]
while {[llength [aclk_chain]] < 60} {
  set cell [delay_aclk]
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  set next [aclk_gaps $port_pins]
  if {[widest $next] >= [widest $gaps]} {
    remove_buffers $cell
    global_route
    estimate_parasitics -global_routing
    break
  }
  set gaps $next
}
puts [format "aclk delayed by %d buffers: %.1f ps (slow) and %.1f ps (fast) before the clk registers' mean" \
  [llength [aclk_chain]] {*}$gaps]
detailed_placement
global_connect

# repairs on global routes, setup first, then hold at both corners
# setup repair leaves the trees as they are, so the balance above holds
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp

# every port path needs about a tenth of the insertion delay for hold, because the 5% derates act on
# clock paths that share only the root with the port's reference register (the timer gives such paths
# no reconvergence credit); delay cells at the port buffers take most of it, where one cell serves
# every load of a port that misses and the loads that set the port's setup keep the fast way
set delay_masters [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_masters
set db [ord::get_db]

# delay over BUFx3 at an output port's load, fast for hold and slow for setup, and alone at an input
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_gains {0.0 7.0 15.0 24.0}
set setup_costs {0.0 16.0 33.0 51.0}
set input_gains {10.0 17.0 25.0 35.0}
set hold_target 5.0
set setup_floor 10.0
set slew_ceiling 280.0
set output_cells 0
set input_cells 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  regexp {_(ASAP7_75t_\w+)$} [[$buffer getMaster] getName] -> flavour
  set output [get_pins [$buffer getName]/Y]

  # outputs: the port buffer itself becomes the smallest delay cell that covers the miss
  if {[$bterm getIoType] eq "OUTPUT"} {
    set hold [get_property $output slack_min]
    if {$hold >= $hold_target} continue
    set setup [get_property $output slack_max]
    set choice -1
    foreach gain $hold_gains cost $setup_costs {
      if {$setup - $cost < $setup_floor} break
      incr choice
      if {$hold + $gain >= $hold_target} break
    }
    # a delay cell drives the port's load with a slow edge, so a smaller one is taken where the
    # edge would pass the ceiling below the kit's 320 ps limit
    set buffer_master [$buffer getMaster]
    while {$choice > 0} {
      $buffer swapMaster [$db findMaster [lindex $delay_cells $choice]_$flavour]
      if {[get_property $output slew_max] <= $slew_ceiling} break
      incr choice -1
    }
    if {$choice > 0} {
      incr output_cells
    } else {
      $buffer swapMaster $buffer_master
    }
    continue
  }

  # inputs: a chain of delay cells in front of the loads that miss, one cell at a time, each sized by
  # what is left of the miss, and the last one taken back if it costs the loads their setup floor
  set late {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slack_min] < $hold_target} {
      lappend late $pin
    }
  }
  while {[llength $late]} {
    set hold [tcl::mathfunc::min {*}[lmap pin $late { get_property $pin slack_min }]]
    if {$hold >= $hold_target} break
    set choice 0
    foreach gain $input_gains {
      if {$hold + $gain >= $hold_target || $choice == 3} break
      incr choice
    }
    set cell [insert_buffer -buffer_cell [lindex $delay_cells $choice]_$flavour -load_pins $late \
      -buffer_name port_hold -net_name port_hold]
    if {[tcl::mathfunc::min {*}[lmap pin $late { get_property $pin slack_max }]] < $setup_floor} {
      remove_buffers $cell
      break
    }
    incr input_cells
    set late [get_pins [get_full_name $cell]/A]
  }
}
puts "delay cells at the ports: $output_cells output buffers turned, $input_cells added at inputs"
detailed_placement
global_connect
global_route
estimate_parasitics -global_routing

# the rest by hold repair, which may use the delay cells too
repair_missed_hold 5 -max_buffer_percent 40
set_dont_use $delay_masters
detailed_placement
global_connect
check_placement -verbose

# reports
global_route
estimate_parasitics -global_routing
report_corners $out/timing_cts.txt
report_read_path
report_clock_arrival $out/clocks_cts.txt
report_cells
report_design_area

write_db $out/cts.odb
