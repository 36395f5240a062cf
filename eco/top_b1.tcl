# Revision b1 of the top: a metal-only change of the routed b0 top. It rewires spare cells that b0 placed
# (groups registers_a, by the read data, and registers_b, by the access sequence and the skipped-step
# count), takes their inputs off their ties and rewires the inputs of one gate of ECO 2; it adds, removes,
# moves and resizes no cell, leaves fill as it is, and routes again only the nets whose pins it changes.
source flow/top/libraries.tcl
source flow/top/reports.tcl
source eco/procs.tcl
source eco/metal_procs.tcl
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
set touched_nets {}
set used_spares [dict create]
set stream [open $::env(ECO_SYNTH)]
set synthesis_text [read $stream]
close $stream

# b0 timing on its own parasitics
read_spef -corner slow $::env(ECO_START_SPEF_SLOW)
read_spef -corner fast $::env(ECO_START_SPEF_FAST)
slack_summary "b0"
set start [base_snapshot]

global_route -start_incremental

# nets of b0 that the change reads, taken from the pins of the ECO 2 gates that carry them
set not_busy [pin_net eco2_response_select A]
set address_0 [pin_net eco2_spare A]
set address_1 [pin_net eco2_spare B]
set address_high_clear [pin_net eco2_spare C]
set spare_address [pin_net eco2_spare Y]
set reset [pin_net eco2_count_next_1 A]
set skipped [pin_net eco2_skipped Y]
set count_full [pin_net eco2_carry_8 Y]
set spare_read_n [pin_net eco2_spare_read_n Y]

# SPARE[8], the saturation flag, in spare flop 0 of registers_b: it loads
# rst_n & ~spare_read & (flag | (step_skipped & count == 255)), built as an AOI21 of the flop's own QN
set flag_flop spare_registers_b_flop_0
set flag_n [pin_net $flag_flop QN]
set no_saturation [use_spare spare_registers_b_nand2_0 [list A $skipped B $count_full]]
set cleared [use_spare spare_registers_b_nand2_1 [list A $reset B $spare_read_n]]
set flag_next [use_spare spare_registers_b_aoi21_0 [list A1 $flag_n A2 $no_saturation B $cleared]]
use_spare $flag_flop [list D $flag_next]

# a read of SPARE returns the flag in bit 8 of the read data, while the core is idle; the read data's own
# path keeps two gates, NOR2 and inverter, by the flop
set select_n [use_spare spare_registers_a_nand2_0 [list A $not_busy B $spare_address]]
set flag_read [use_spare spare_registers_a_nor2_1 [list A $select_n B $flag_n]]
set data_8 [register_named "u_registers.response_data\[8\]"]
set data_8_n [use_spare spare_registers_a_nor2_2 [list A [[$data_8 findITerm D] getNet] B $flag_read]]
set data_8_next [use_spare spare_registers_a_inv_1 [list A $data_8_n]]
connect_pin $data_8 D $data_8_next

# ID[7:4], the metal revision, reads 1: bit 4 of the read data is set at word address 0 while the core is
# idle. The read data's late input keeps its one gate, the AO21 of ECO 2, and the AND term of that gate, whose
# inputs are early, carries (SPARE read & count[4]) | ID read on both its inputs
set low_clear [use_spare spare_registers_b_nor2_0 [list A $address_0 B $address_1]]
set low_set [use_spare spare_registers_b_inv_0 [list A $low_clear]]
set idle_high_clear_n [use_spare spare_registers_b_nand2_2 [list A $not_busy B $address_high_clear]]
set count_4_read_n [use_spare spare_registers_a_nand2_1 [list A [pin_net eco2_response_4 A1] B [pin_net eco2_response_4 A2]]]
set early_4 [use_spare spare_registers_a_oai21_0 [list A1 $idle_high_clear_n A2 $low_set B $count_4_read_n]]
set response_4 [$eco_block findInst eco2_response_4]
connect_pin $response_4 A1 $early_4
connect_pin $response_4 A2 $early_4
puts "b1: [dict size $used_spares] spare cells used: [lsort [dict keys $used_spares]]"

# routing of the touched nets alone, on the b0 layers
clear_touched_wires
global_route -end_incremental
detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# no cell, fill included, may have changed master or place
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
lassign [base_changes $start] added removed resized moved
puts "ECO figures: cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved"
if {$added + $removed + $resized + $moved > 0} {
  error "b1 changed cells: a metal-only change may not"
}

# the database and the DEF are written before extraction, which drops the router's patches
write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog $eco_out/final.v

# timing without repair: a miss would need a base-layer cell, so it is reported, not mended
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $eco_out/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco_out/final_$corner.spef
}
slack_summary "b1"
# the new paths, by the nets that the change made into the flag and the two read data bits
foreach net [list $flag_next $data_8_next $early_4] {
  report_checks -through [get_nets [$net getName]] -path_delay max -scene slow
  report_checks -through [get_nets [$net getName]] -path_delay min -scene fast
}
report_corners $eco_out/final_timing.txt
report_read_path
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} > $eco_out/final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} > $eco_out/final_hold.rpt

# shift mode
set_mode shift
read_sdc $::env(TOP_SHIFT_SDC)
report_corners $eco_out/final_timing_shift.txt
