source flow/slice/libraries.tcl
set out $::env(SLICE_STAGE_DIR)
set corner $::env(SLICE_CORNER)

read_db $::env(SLICE_ROUTED)

# the parent drives the ports, so the view leaves the drivers out
set source [open $::env(SLICE_SDC)]
set view_sdc $out/nx_slice_$corner.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

write_timing_model -library_name nx_slice_$corner $out/nx_slice_$corner.lib

# clock arrival at the registers on port paths, which the parent's tree aims at
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(scan_en|clk)$}]
set ends [concat \
  [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] \
  [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint -slack_max 1e30]]
set registers {}
foreach path $ends {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
}
if {[llength $arrivals] < 100} {
  error "only [llength $arrivals] registers found on port paths"
}
set report [open $out/nx_slice_${corner}_port_clock.txt w]
puts $report [format "registers %d mean %.2f min %.2f max %.2f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $report
if {$corner eq "slow"} {
  # the abstract blocks its layers 23 nm past the outline, where the supply straps end, which covers the
  # outer ends of the pins; its blockages are cut back to the outline, and the straps' ends stay as pins
  set abstract_in $out/nx_slice_abstract.lef
  set abstract_out $out/nx_slice.lef
  write_abstract_lef -bloat_occupied_layers $abstract_in
  source flow/slice/abstract.tcl
}
