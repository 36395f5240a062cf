source flow/slice/libraries.tcl
source flow/slice/settings.tcl
source eco/procs.tcl
set eco_out $::env(ECO_OUT)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules

set eco_block [ord::get_db_block]
set fillers [lmap cell $fillers { if {[[ord::get_db] findMaster $cell] eq "NULL"} continue; set cell }]
set eco_cells {}
set new_flops {}
set touched_nets {}
set stream [open $::env(ECO_SYNTH)]
set synthesis_text [read $stream]
close $stream

# a0 timing on its own parasitics
read_spef -corner slow $::env(ECO_START_SPEF_SLOW)
read_spef -corner fast $::env(ECO_START_SPEF_FAST)
slack_summary "a0"
set start [cell_snapshot]

remove_fillers
global_route -start_incremental

# nets the change reads
set lanes 5
set signals {reset_n}
for {set index 0} {$index < $lanes * $lanes} {incr index} {
  lappend signals "bank_grant\[$index\]"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend signals "lane_request\[$lane\]" "lane_grant\[$lane\]"
  for {set bank 0} {$bank < $lanes} {incr bank} {
    lappend signals "lane_bank\[[expr {$lane * $lanes + $bank}]\]"
  }
}
set signal_map [find_signals nx_slice $signals]
set reset [signal_net reset_n +]

# ECO 1: loss history of each lane
for {set lane 0} {$lane < $lanes} {incr lane} {
  set once_n($lane) [register "u_bank_arbiter.lost_once\[$lane\]"]
  set twice_n($lane) [register "u_bank_arbiter.lost_twice\[$lane\]"]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lost [gate AND2x2_ASAP7_75t_R eco1_lost_$lane \
    [list A [signal_net "lane_request\[$lane\]" +] B [signal_net "lane_grant\[$lane\]" -]]]
  register_input "u_bank_arbiter.lost_once\[$lane\]" \
    [gate AND2x2_ASAP7_75t_R eco1_once_next_$lane [list A $reset B $lost]]
  set once [gate INVx1_ASAP7_75t_R eco1_once_$lane [list A $once_n($lane)]]
  register_input "u_bank_arbiter.lost_twice\[$lane\]" \
    [gate AND3x1_ASAP7_75t_R eco1_twice_next_$lane [list A $reset B $lost C $once]]
  set twice($lane) [gate INVx1_ASAP7_75t_R eco1_twice_$lane [list A $twice_n($lane)]]
}

set repairable [dict create]

# ECO 1: each bank's arbiter sees a lane's bank select only while that lane lost twice or no lane that
# lost twice requests the bank, which turns its requests into the contenders; the round-robin logic behind
# stays as it is. The select is cut only inside the bank's arbiter. Gates behind the cut that logic outside
# the arbiter also reads (the list reads, the lanes' own bank select) keep the a0 value there, unless the
# arbiter's pointers reach them, since those carry its decisions.
for {set bank 0} {$bank < $lanes} {incr bank} {
  set outputs {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend outputs {*}[concat {*}[lrange [signal_nets "bank_grant\[[expr {$bank * $lanes + $lane}]\]"] 1 2]]
    lappend outputs [[[register_named "u_bank_arbiter.g_bank\[$bank\].u_round_robin.pointer\[$lane\]"] findITerm D] getNet]
  }
  set arbiter [fanin_cone $outputs]
  set pointers {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend pointers [[[register_named "u_bank_arbiter.g_bank\[$bank\].u_round_robin.pointer\[$lane\]"] findITerm QN] getNet]
  }
  set decisions [reached_in $arbiter $pointers]
  # repair may change the arbiter and the paths its grants start
  foreach inst [concat [dict keys $arbiter] [dict keys [fanout_cone $outputs]]] {
    dict set repairable [$inst getName] 1
  }

  # the bank select, and the mask of the lanes that lost twice and select the bank, are early; the
  # requests are late, so each meets the mask in the first gate and the second gate gives the new select
  set positive {}
  set negative {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [signal_root "lane_bank\[[expr {$lane * $lanes + $bank}]\]"] polarity root
    if {$polarity eq "+"} {
      set select($lane) $root
    } else {
      set select($lane) [gate INVx1_ASAP7_75t_R eco1_select_${bank}_${lane}_p [list A $root]]
    }
    lassign [signal_nets "lane_request\[$lane\]"] found
    if {$found eq "+"} {
      set mask($lane) [gate AND2x2_ASAP7_75t_R eco1_mask_${bank}_$lane [list A $select($lane) B $twice($lane)]]
      lappend positive $lane
    } else {
      lappend negative $lane
    }
  }

  # quiet terms: no such lane requests
  set terms {}
  foreach {first second} $positive {
    if {$second eq ""} {
      lappend terms [gate NAND2x1_ASAP7_75t_R eco1_quiet_${bank}_$first \
        [list A [signal_net "lane_request\[$first\]" +] B $mask($first)]]
      continue
    }
    lappend terms [gate AOI22x1_ASAP7_75t_R eco1_quiet_${bank}_${first}_$second [list A1 [signal_net "lane_request\[$first\]" +] \
      A2 $mask($first) B1 [signal_net "lane_request\[$second\]" +] B2 $mask($second)]]
  }
  foreach lane $negative {
    set mask_n [gate NAND2x1_ASAP7_75t_R eco1_mask_${bank}_${lane}_n [list A $select($lane) B $twice($lane)]]
    lappend terms [gate OR2x2_ASAP7_75t_R eco1_quiet_${bank}_$lane [list A [signal_net "lane_request\[$lane\]" -] B $mask_n]]
  }
  while {[llength $terms] > 3} {
    set terms [linsert [lrange $terms 2 end] 0 \
      [gate AND2x2_ASAP7_75t_R eco1_quiet_${bank}_joined_[llength $terms] [list A [lindex $terms 0] B [lindex $terms 1]]]]
  }
  if {[llength $terms] == 3} {
    set terms [list [lindex $terms 0] [gate AND2x2_ASAP7_75t_R eco1_quiet_$bank [list A [lindex $terms 1] B [lindex $terms 2]]]]
  }

  # each lane's select passes while the lane lost twice, or while every quiet term holds
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set name eco1_select_${bank}_$lane
    set inputs {}
    foreach term $terms pin {A1 A2} {
      lappend inputs $pin $term
    }
    lappend inputs A3 $select($lane) B1 $twice($lane) B2 $select($lane)
    set contender [gate AO32x1_ASAP7_75t_R $name $inputs]
    redefine "lane_bank\[[expr {$lane * $lanes + $bank}]\]" + $contender $name $arbiter
  }
  keep_outside_loads $arbiter $outputs $decisions eco1_bank$bank
}
puts "ECO 1: [llength $eco_cells] cells, [llength $new_flops] of them flops"
puts "logic left without loads: [sweep_dead_logic] cells"

# places, clock leaves and scan chains of the new cells
place_near_loads $eco_cells
join_clock_leaves $new_flops clk
stitch_scan $new_flops {scan_in[0] scan_in[1]}

# spare cells for later metal-only changes, by the bank arbiters, the dispatcher and the slice registers: two
# NAND2, two NOR2, an inverter, an AOI21, an OAI21, an AO22 (the kit has no multiplexer cell, and an AO22 with
# the inverter makes one), a buffer and two scan flops in each group, which take the nearest ungated clock leaf
# and scan chain as the ECO's flops do
set slice_spares {nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 1 aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1 mux AO22x1_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 2}
spare_group arbiter {u_bank_arbiter.*} $slice_spares 24
spare_group dispatcher {u_dispatcher.*} $slice_spares 24
spare_group registers {u_registers.*} $slice_spares 24
join_clock_leaves $spare_flops clk
stitch_scan $spare_flops {scan_in[0] scan_in[1]}
hold_spares
global_connect

# legalization moves the new cells alone
set saved [lock_others [concat $eco_cells $spare_cells]]
detailed_placement
unlock $saved
clear_touched_wires
global_route -end_incremental
detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# timing of the routed change, and repair of its own paths; the 90 ps that a0 kept on the bank loop are
# the room this change spends, so repair on extracted wires keeps the 10 ps of setup that the top's routed
# repair keeps for the sign-off extraction, and the hold margin of the a0 routing stage
set routed_setup_margin 10
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/routed.spef
read_spef $eco_out/routed.spef
slack_summary "b0 routed"

global_route -start_incremental
repair_eco $routed_setup_margin $route_hold_margin [dict keys $repairable]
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
detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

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

# layout and netlist go out before extraction, which drops the router's patches
write_db $eco_out/final.odb
write_def $eco_out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $eco_out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $eco_out/final_$corner.spef
}
read_spef -corner slow $eco_out/final_slow.spef
read_spef -corner fast $eco_out/final_fast.spef
slack_summary "b0"
source flow/slice/report.tcl
