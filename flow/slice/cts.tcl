source flow/slice/libraries.tcl
set out $::env(SLICE_STAGE_DIR)

source flow/slice/settings.tcl

read_db $::env(SLICE_PLACED)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

# the platform's clock wire value is a thin layer's; the trunks run on M5
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# the banks leave the clock net while the tree is built, or the builder gives them a tree of their own
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend bank_pins $iterm
      $iterm disconnect
    }
  }
}
puts "bank clock pins taken off the tree: [llength $bank_pins]"

# skew bound for the port registers, and the clock pin slew kept under the typical limit at the slow corner
unset_dont_use [get_lib_cells [concat $tree_cells $bank_clock_cell]]
bounded_clock_tree $tree_skew $tree_slew -apply_ndr none -buf_list $tree_cells -root_buf $tree_root
estimate_parasitics -placement

# each bank gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest register leaf
# with no clock gate or odd inversion behind it; on the leaf itself the banks' 25 fF clock pins slowed its edges
# to 176 ps, and repair later shrank buffers of the usual size to 150 ps, so these are strong and kept
proc ungated_leaf {net root} {
  set inverted 0
  while {$net ne $root} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {!$inverted}]
}

# ungated register leaves
set leaves {}
foreach net [$block getNets] {
  if {$net eq $clock_net || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_leaf $net $clock_net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend leaves [list [$iterm getInst] $x $y]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  error "no ungated register leaf to hang the banks on"
}

# bank clock buffers
set banks [lsort -unique [lmap iterm $bank_pins {$iterm getInst}]]
foreach bank $banks {
  set pins {}
  foreach iterm $bank_pins {
    if {[$iterm getInst] eq $bank} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  set nearest inf
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $driver
    }
  }
  set feed [[$best findITerm A] getNet]
  set names {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend names [get_pins "[$bank getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell $bank_clock_cell -load_pins $names \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name bank_clock -net_name bank_clock]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  set_dont_touch $buffer
  puts "[$bank getName]: clock from [$feed getName], [format %.1f [expr {$nearest / 1000.0}]] um from leaf [$best getName]"
}
set_dont_use [get_lib_cells [concat $tree_cells $bank_clock_cell]]

# rows end a halo from the banks, up to a strap pitch short of the nearest strap, and a clock cell there drew
# its current through 5 um of rail (11 mV at SS, run r12); every clock cell more than a quarter pitch from a
# strap pair that crosses its row moves to the nearest one, which kept the drop of both rails under 1%
set strap_centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict set strap_centres $net_name [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}
set pairs {}
foreach x_vdd [dict keys [dict get $strap_centres VDD]] {
  set nearest ""
  foreach x_vss [dict keys [dict get $strap_centres VSS]] {
    if {$nearest eq "" || abs($x_vss - $x_vdd) < abs($nearest - $x_vdd)} {
      set nearest $x_vss
    }
  }
  lappend pairs [expr {($x_vdd + $nearest) / 2}]
}
set reach [expr {int($strap_pitch * 1000 / 4)}]
set moved 0
foreach inst [$block getInsts] {
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] != $y || [$row_box xMin] > $centre || [$row_box xMax] < $centre} continue
    set best ""
    foreach pair $pairs {
      if {$pair < [$row_box xMin] + ([$box xMax] - [$box xMin]) || $pair > [$row_box xMax] - ([$box xMax] - [$box xMin])} continue
      if {$best eq "" || abs($pair - $centre) < abs($best - $centre)} {
        set best $pair
      }
    }
    if {$best ne "" && abs($best - $centre) > $reach} {
      $inst setLocation [expr {[$box xMin] + $best - $centre}] $y
      incr moved
    }
  }
}
puts "clock cells moved to a strap pair: $moved"
detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# setup keeps the arbitration room, hold keeps room for flat timing at both corners
repair_timing -setup -setup_margin $setup_margin

# repair leaves port paths short of its margin, and a small inverter at the register bus outputs cost the read
# path 20 ps, so their drivers are sized up and kept
foreach port [get_ports {reg_ready reg_read_data[*] rec_credit bar_done}] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set inst [get_property $driver instance]
  if {[regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} [get_property $inst ref_name] -> kind flavour]} {
    replace_cell $inst ${kind}x${port_driver_size}_ASAP7_75t_$flavour
    set_dont_touch $inst
  }
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# legal placement and joined grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose]} {
  error "constraints leave ports or endpoints open"
}

source flow/slice/report.tcl

write_db $out/cts.odb
write_def $out/cts.def
