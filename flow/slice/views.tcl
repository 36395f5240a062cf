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
if {$corner eq "slow"} {
  # the abstract blocks its layers 23 nm past the outline, where the supply straps end, which covers the
  # outer ends of the pins; its blockages are cut back to the outline, and the straps' ends stay as pins
  set abstract_in $out/nx_slice_abstract.lef
  set abstract_out $out/nx_slice.lef
  write_abstract_lef -bloat_occupied_layers $abstract_in
  source flow/slice/abstract.tcl
}
