source flow/top/libraries.tcl
source flow/top/reports.tcl
source eco/procs.tcl
set eco_out $::env(ECO_OUT)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set eco_block [ord::get_db_block]
set eco_cells {}
set new_flops {}
set touched_nets {}
set stream [open $::env(ECO_SYNTH)]
set synthesis_text [read $stream]
close $stream
set fillers [lmap cell {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL} {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} continue
  set cell
}]

# a0 timing on its own parasitics
read_spef -corner slow $::env(ECO_START_SPEF_SLOW)
read_spef -corner fast $::env(ECO_START_SPEF_FAST)
slack_summary "a0"
set start [cell_snapshot]

remove_fillers
global_route -start_incremental

# nets the change reads
set signals {step_skipped u_registers.start u_registers.request_write u_registers.core_busy u_registers.rst_n}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend signals "u_registers.request_address\[$bit\]"
}
set signal_map [find_signals nx_exchange $signals]

# ECO 2: skipped-step count, held in eight new flops
set width 8
for {set bit 0} {$bit < $width} {incr bit} {
  set count_n($bit) [register "u_registers.skipped_count\[$bit\]"]
  set count($bit) [gate INVx1_ASAP7_75t_R eco2_count_$bit [list A $count_n($bit)]]
}

# a read of SPARE (word address 3) served by the core
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [signal_net "u_registers.request_address\[$bit\]" +]
}
set high_low [gate OR4x1_ASAP7_75t_R eco2_address_high_low [list A [lindex $address 2] B [lindex $address 3] \
  C [lindex $address 4] D [lindex $address 5]]]
set high_high [gate OR4x1_ASAP7_75t_R eco2_address_high_high [list A [lindex $address 6] B [lindex $address 7] \
  C [lindex $address 8] D [lindex $address 9]]]
set high_clear [gate NOR2x1_ASAP7_75t_R eco2_address_high_clear [list A $high_low B $high_high]]
set spare [gate AND3x1_ASAP7_75t_R eco2_spare [list A [lindex $address 0] B [lindex $address 1] C $high_clear]]
set spare_read [gate AND3x1_ASAP7_75t_R eco2_spare_read [list A [signal_net u_registers.start +] \
  B [signal_net u_registers.request_write -] C $spare]]
set spare_read_n [gate INVx1_ASAP7_75t_R eco2_spare_read_n [list A $spare_read]]

# count up on a skipped step below 255; a read loads the step of its own cycle
set skipped_n [signal_net step_skipped -]
set skipped [gate INVx1_ASAP7_75t_R eco2_skipped [list A $skipped_n]]
set carry($width) ""
set carry(1) $count(0)
for {set bit 2} {$bit <= $width} {incr bit} {
  set carry($bit) [gate AND2x2_ASAP7_75t_R eco2_carry_$bit [list A $carry([expr {$bit - 1}]) B $count([expr {$bit - 1}])]]
}
set step [gate NOR2x1_ASAP7_75t_R eco2_step [list A $skipped_n B $carry($width)]]
set reset [signal_net u_registers.rst_n +]
for {set bit 0} {$bit < $width} {incr bit} {
  if {$bit == 0} {
    set toggle $step
  } else {
    set toggle [gate AND2x2_ASAP7_75t_R eco2_toggle_$bit [list A $step B $carry($bit)]]
  }
  set next [gate XOR2x1_ASAP7_75t_R eco2_next_$bit [list A $count($bit) B $toggle]]
  if {$bit == 0} {
    set loaded [gate AO22x1_ASAP7_75t_R eco2_loaded_0 [list A1 $spare_read A2 $skipped B1 $spare_read_n B2 $next]]
    set d [gate AND2x2_ASAP7_75t_R eco2_count_next_0 [list A $reset B $loaded]]
  } else {
    set d [gate AND3x1_ASAP7_75t_R eco2_count_next_$bit [list A $reset B $spare_read_n C $next]]
  }
  register_input "u_registers.skipped_count\[$bit\]" $d
}

# the response takes the count where a0 read 0 at SPARE, while the core is idle
set select [gate AND2x2_ASAP7_75t_R eco2_response_select [list A [signal_net u_registers.core_busy -] B $spare]]
for {set bit 0} {$bit < $width} {incr bit} {
  set flop [register_named "u_registers.response_data\[$bit\]"]
  set old [[$flop findITerm D] getNet]
  connect_pin $flop D [gate AO21x1_ASAP7_75t_R eco2_response_$bit [list A1 $select A2 $count($bit) B $old]]
}
puts "ECO 2: [llength $eco_cells] cells, [llength $new_flops] of them flops"
puts "logic left without loads: [sweep_dead_logic] cells"

# places, clock leaves and scan chains of the new cells
place_near_loads $eco_cells
join_clock_leaves $new_flops clk
stitch_scan $new_flops {scan_in[16] scan_in[17] scan_in[18]}

# spare cells for later metal-only changes along the spine: two groups by the register block (its read data,
# and its access sequence with the skipped-step count), one by the barrier and one by the allocator. Each has three NAND2, three NOR2, two inverters, two AOI21, an OAI21, an
# AOI22, an OAI22, an AO22 (the kit has no multiplexer cell, and an AO22 with an inverter makes one), a
# buffer, an XOR2 and two scan flops, which take the nearest ungated clk leaf and scan chain as the ECO's
# flops do
set top_spares {nand2 NAND2x1_ASAP7_75t_R 3 nor2 NOR2x1_ASAP7_75t_R 3 inv INVx1_ASAP7_75t_R 2 aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 1 aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 mux AO22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1 xor2 XOR2x1_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 2}
spare_group registers_a {u_registers.response_data*} $top_spares 24
spare_group registers_b {u_registers.armed* u_registers.core_busy* u_registers.acknowledge* u_registers.reg_valid*
  u_registers.skipped_count*} $top_spares 24
spare_group barrier {u_barrier.*} $top_spares 24
spare_group allocator {u_allocator.*} $top_spares 24
join_clock_leaves $spare_flops clk
stitch_scan $spare_flops {scan_in[16] scan_in[17] scan_in[18]}
hold_spares
global_connect

# legalization moves the new cells alone
set saved [lock_others [concat $eco_cells $spare_cells]]
detailed_placement
unlock $saved
clear_touched_wires
global_route -end_incremental
detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# timing of the routed change, and repair of its own paths at the margins of the a0 route stage, which
# keeps 10 ps of setup and 6 ps of hold for the sign-off extraction
set setup_margin 10
set hold_margin 6
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/routed.spef
read_spef $eco_out/routed.spef
slack_summary "b0 routed"
global_route -start_incremental
repair_eco $setup_margin $hold_margin
set movable {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend movable $inst
  }
}
set saved [lock_others $movable]
detailed_placement
unlock $saved
clear_touched_wires
global_route -end_incremental
detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# fill, then the router's own count of what is left
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
router_rule_check $eco_out/final_drc.rpt
set report [open $eco_out/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $markers"
puts "wiring faults: [wiring_faults]"
lassign [cell_changes $start] added removed resized moved
puts "ECO figures: cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved"

# the database and the DEF are written before extraction, which drops the router's patches
write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $eco_out/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco_out/final_$corner.spef
}
slack_summary "b0"
report_corners $eco_out/final_timing.txt
report_read_path
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} > $eco_out/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} > $eco_out/final_hold.rpt

# shift mode
set_mode shift
read_sdc $::env(TOP_SHIFT_SDC)
report_corners $eco_out/final_timing_shift.txt
