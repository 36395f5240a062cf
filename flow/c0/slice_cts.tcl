source flow/slice/libraries.tcl
set out $::env(SLICE_STAGE_DIR)

source flow/slice/settings.tcl
source flow/c0/slice_settings.tcl

read_db $::env(SLICE_PLACED)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

# the platform's clock wire value is a thin layer's; the trunks run on M5
set_wire_rc -clock -layer M5
use_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# the banks' clock gates leave the clock net while the tree is built, or the builder gives them a tree of their own
set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue
  }]
  if {[llength $loads] > 0} {
    lappend bank_gates [list $inst $loads]
    [$inst findITerm CLK] disconnect
  }
}
puts "bank clock gates taken off the tree: [llength $bank_gates]"

# skew bound for the port registers, and the clock pin slew kept under the typical limit at the slow corner
unset_dont_use [get_lib_cells [concat $tree_cells $bank_clock_cell]]
bounded_clock_tree $tree_skew $tree_slew -apply_ndr none -buf_list $tree_cells -root_buf $tree_root
estimate_parasitics -placement

# each bank's clock gate hangs on the nearest register leaf with no clock gate or odd inversion behind it, on the
# net one buffer above the one that feeds the leaf, so that the gate and the bank buffer after it stand in for two
# of the tree's stages; fed where a0's bank buffers are, the banks' inputs took 583 hold buffers against a0's
# 258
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
  error "no ungated register leaf to hang the banks' clock gates on"
}

# mean late arrival of the rising clock edge at a set of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# bank clock gates: each moves beside its bank's clock pin, takes its size and its feed, and drives a strong buffer
# there, both kept from repair; on the leaf itself the banks' 25 fF clock pins slowed its edges to 176 ps, and
# repair later shrank buffers of the usual size to 150 ps
set_propagated_clock [all_clocks]
set feeds [dict create]
foreach entry $bank_gates {
  lassign $entry gate pins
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
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # the arrival at the feed's own loads, before the gates join it
  if {![dict exists $feeds $feed]} {
    set loads {}
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    dict set feeds $feed [list $loads [mean_arrival $loads]]
  }

  $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
  $gate setLocation $x $y
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setDoNotTouch 1
  set names [lmap iterm $pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set buffer [insert_buffer -buffer_cell $bank_clock_cell -load_pins $names \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name bank_clock -net_name bank_clock]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  set_dont_touch $buffer
  puts "[$gate getName]: clock from [$feed getName], [format %.1f [expr {$nearest / 1000.0}]] um from leaf [$best getName]"
}

# the gates and their wires slowed the tree nets they joined, by 20 ps and more on a small driver, which made
# the registers below those nets the latest of the slice; each such net's driver takes the tree cell that
# brings its own loads' arrival back nearest to what it was
estimate_parasitics -placement
dict for {feed entry} $feeds {
  lassign $entry loads before
  set driver {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set original [[$driver getMaster] getName]
  set after [mean_arrival $loads]
  set choice $original
  set chosen $after
  foreach cell $tree_cells {
    $driver swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set arrival [mean_arrival $loads]
    if {abs($arrival - $before) < abs($chosen - $before)} {
      set chosen $arrival
      set choice $cell
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $choice]
  puts [format "%s: %s in place of %s, loads %.1f ps against %.1f before the gates, %.1f with them" [$feed getName] \
    $choice $original $chosen $before $after]
}
estimate_parasitics -placement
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
source flow/c0/gate_report.tcl

write_db $out/cts.odb
write_def $out/cts.def
