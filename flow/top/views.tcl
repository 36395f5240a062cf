source flow/top/libraries.tcl
set out $::env(TOP_VIEWS_DIR)
set corner $::env(TOP_CORNER)

read_db $::env(TOP_ROUTED)

# the chip drives the ports, so the view leaves the drivers out
set source [open $::env(TOP_SDC)]
set view_sdc $out/nx_exchange_$corner.sdc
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
read_spef $::env(TOP_SPEF)

write_timing_model -library_name nx_exchange_$corner $out/nx_exchange_$corner.lib

if {$corner eq "slow"} {
  # netlist without fill and taps, as the slice writes its own
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/nx_exchange.v

  # abstract, with its blockages cut back to the outline as for the slice
  set abstract_in $out/nx_exchange_abstract.lef
  set abstract_out $out/nx_exchange.lef
  write_abstract_lef -bloat_occupied_layers $abstract_in
  source flow/slice/abstract.tcl
}
