# gaps between the mean arrival of the clk registers on port paths and that of the aclk registers, slow and fast
proc aclk_gaps {port_pins} {
  lmap scene {slow fast} {
    expr {[mean_arrival $scene $port_pins] - [lindex [statistics [register_arrivals $scene aclk]] 1]}
  }
}

proc widest {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

# one more delay cell at the aclk port, ahead of those already there
proc delay_aclk {} {
  set pin [[ord::get_db_block] findBTerm aclk]
  set box [$pin getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]]
  insert_buffer -net [[$pin getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name aclk_delay -net_name aclk_delay
}

# the delay cells from the aclk port on, in their order
proc aclk_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm aclk] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match aclk_delay* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# mean clock arrival at the slice's registers on port paths, from the clk pin, as the slice's views give it
proc slice_port_clock {scene} {
  set libraries [expr {$scene eq "fast" ? $::env(TOP_FAST_LIBS) : $::env(TOP_LIBS)}]
  set view [lsearch -inline -glob $libraries *nx_slice_*.lib]
  set path [file join [file dirname $view] nx_slice_${scene}_port_clock.txt]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {mean ([-\d.]+)} $text -> mean]} {
    error "$path gives no mean arrival"
  }
  return $mean
}

# clock pins of the top's registers on paths from and to the ports and the slices
proc top_port_registers {} {
  set slice_inputs {}
  set slice_outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == nx_slice"]] {
    if {[get_property $pin name] in {clk scan_en}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
  set found {}
  foreach {arguments side} [list [list -from [all_inputs -no_clocks]] end [list -to [all_outputs]] start \
    [list -through $slice_inputs] start [list -through $slice_outputs] end] {
    foreach path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 1e30] {
      set pin [get_property $path [expr {$side eq "start" ? "startpoint" : "endpoint"}]]
      if {![$pin is_top_level_port]} {
        dict set found [get_full_name [$pin instance]] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    if {[dict exists $found [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {scene pins} {
  set total 0.0
  foreach pin $pins {
    lassign [clock_arrival $scene $pin] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

proc mid_arrival {scene pin} {
  lassign [clock_arrival $scene $pin] early late
  return [expr {($early + $late) / 2}]
}

# latency from a slice's clk pin to its port registers: the views time the pin with a sharp edge, and the
# clock tree paths of the views tell how much a slower edge adds
proc slice_latency {scene pin} {
  set slew [get_property $pin slew_max]
  lassign [slice_insertion $scene $slew] early late
  lassign [slice_insertion $scene 0.0] sharp_early sharp_late
  expr {[slice_port_clock $scene] + ($early + $late - $sharp_early - $sharp_late) / 2}
}

# a delay cell at each slice's clk pin brings the mean of the slice's port registers to that of the top's,
# at both corners; each candidate's delay is measured on placement estimates and added to the arrivals on
# global routes, and the cell that leaves the smaller of the two corners' larger gap is kept
proc trim_slice_clocks {port_pins candidates slew_limit} {
  set targets [dict create]
  foreach scene {slow fast} {
    dict set targets $scene [mean_arrival $scene $port_pins]
  }
  set block [ord::get_db_block]
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nx_slice"] { get_full_name $cell }]]
  set gaps [dict create]
  foreach slice $slices {
    set pin [get_pins $slice/clk]
    foreach scene {slow fast} {
      dict set gaps $slice $scene [expr {[dict get $targets $scene] - [mid_arrival $scene $pin] - [slice_latency $scene $pin]}]
    }
  }

  estimate_parasitics -placement
  set kept {}
  foreach slice $slices {
    set pin [get_pins $slice/clk]
    set before [lmap scene {slow fast} { expr {[mid_arrival $scene $pin] + [slice_latency $scene $pin]} }]
    set best ""
    set cost [tcl::mathfunc::max {*}[lmap scene {slow fast} { expr {abs([dict get $gaps $slice $scene])} }]]
    set choice {}
    lassign [[[$block findInst $slice] findITerm clk] getAvgXY] found x y
    foreach master $candidates {
      set cell [insert_buffer -buffer_cell $master -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slice_clock_trim -net_name slice_clock_trim]
      estimate_parasitics -placement
      set delays [lmap scene {slow fast} old $before { expr {[mid_arrival $scene $pin] + [slice_latency $scene $pin] - $old} }]
      if {[get_property $pin slew_max] > $slew_limit} {
        remove_buffers [get_full_name $cell]
        continue
      }
      set left [lmap scene {slow fast} delay $delays { expr {[dict get $gaps $slice $scene] - $delay} }]
      set worst [tcl::mathfunc::max {*}[lmap gap $left { expr {abs($gap)} }]]
      remove_buffers [get_full_name $cell]
      if {$worst < $cost} {
        set cost $worst
        set best $master
        set choice $left
      }
    }
    if {$best ne ""} {
      set cell [insert_buffer -buffer_cell $best -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slice_clock_trim -net_name slice_clock_trim]
      [[[$block findInst [get_full_name $cell]] findITerm Y] getNet] setSigType CLOCK
      set_dont_touch $cell
      lappend kept $cell
      puts [format "%s: %s, gaps %.1f (slow) and %.1f (fast) ps left of %.1f and %.1f" $slice $best {*}$choice \
        [dict get $gaps $slice slow] [dict get $gaps $slice fast]]
    } else {
      puts [format "%s: no cell, gaps %.1f (slow) and %.1f (fast) ps" $slice [dict get $gaps $slice slow] [dict get $gaps $slice fast]]
    }
  }
  return $kept
}

# earliest and latest of the slice's port registers against their mean, as the slice's views give them
proc slice_port_spread {scene} {
  set libraries [expr {$scene eq "fast" ? $::env(TOP_FAST_LIBS) : $::env(TOP_LIBS)}]
  set view [lsearch -inline -glob $libraries *nx_slice_*.lib]
  set file [open [file join [file dirname $view] nx_slice_${scene}_port_clock.txt]]
  set text [read $file]
  close $file
  regexp {mean ([-\d.]+) min ([-\d.]+) max ([-\d.]+)} $text -> mean first last
  list [expr {$first - $mean}] [expr {$last - $mean}]
}

# how far a slice's port registers reach from the top's mean, the larger of the two corners, for the gaps
# between the top's mean and the slice's
proc slice_window {gaps} {
  set widest 0.0
  foreach scene {slow fast} gap $gaps {
    foreach edge [slice_port_spread $scene] {
      set widest [expr {max($widest, abs($edge - $gap))}]
    }
  }
  return $widest
}

# on extracted wires the trim cells are sized again in place, each to the size that leaves the smaller of
# the two corners' larger gap; returns the number of cells changed
proc retrim_slice_clocks {port_pins candidates slew_limit} {
  set targets [lmap scene {slow fast} { mean_arrival $scene $port_pins }]
  set changed 0
  foreach cell [get_cells -quiet slice_clock_trim*] {
    set pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] -filter "direction == input"]
    set slice [get_full_name [get_property $pin instance]]
    set original [get_property $cell ref_name]
    unset_dont_touch $cell
    set best $original
    set cost inf
    foreach master $candidates {
      replace_cell $cell $master
      if {[get_property $pin slew_max] > $slew_limit} continue
      set left [lmap scene {slow fast} target $targets { expr {$target - [mid_arrival $scene $pin] - [slice_latency $scene $pin]} }]
      set worst [slice_window $left]
      if {$worst < $cost} {
        set cost $worst
        set best $master
        set choice $left
      }
    }
    replace_cell $cell $best

    # without the cell the pin takes the arrival and edge at the cell's input, a few microns away
    set input [get_pins [get_full_name $cell]/A]
    set slew [get_property $input slew_max]
    if {$slew <= $slew_limit} {
      set left [lmap scene {slow fast} target $targets {
        lassign [slice_insertion $scene $slew] early late
        lassign [slice_insertion $scene 0.0] sharp_early sharp_late
        expr {$target - [mid_arrival $scene $input] - [slice_port_clock $scene] - ($early + $late - $sharp_early - $sharp_late) / 2}
      }]
      if {[slice_window $left] < $cost} {
        set best none
        set choice $left
      }
    }
    if {$best eq "none"} {
      remove_buffers [get_full_name $cell]
    } else {
      set_dont_touch $cell
    }
    if {$best ne $original} {
      incr changed
    }
    puts [format "%s: %s in place of %s, gaps %.1f (slow) and %.1f (fast) ps, port registers within %.1f ps of the top's mean" \
      $slice $best $original {*}$choice [slice_window $choice]]
  }
  return $changed
}

# the slices' clk pins leave the clk net while the spine's tree is built; returns them
proc detach_slice_clocks {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nx_slice"} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 8} {
    error "[llength $pins] slice clk pins on the clk net, not 8"
  }
  return $pins
}

# a root cell beside the clk port drives the slices' own trunk, net slice_clock
proc slice_trunk {pins master} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] slice_clock_root]
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [$port getNet]
  set trunk [odb::dbNet_create $block slice_clock]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk
  foreach iterm $pins {
    $iterm connect $trunk
  }
  global_connect
  return slice_clock
}

# the input of the spine's tree: the one load on the clk port's net that is not the slices' trunk root or a
# cell of the spine's delay chain
proc spine_root_pin {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "slice_clock_root"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[llength $loads] loads of the spine's clock where one is expected"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match spine_delay* [$inst getName]]} {
      return [get_pins [$inst getName]/[[[lindex $loads 0] getMTerm] getName]]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# the spine's delay chain from the clk port on, in its order
proc spine_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match spine_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# one more cell in the spine's delay chain, next to the spine's tree
proc delay_spine {master} {
  set pin [spine_root_pin]
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  lassign [$inst getLocation] x y
  unset_dont_use [get_lib_cells $master]
  set cell [insert_buffer -load_pins $pin -buffer_cell $master -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name spine_delay -net_name spine_delay]
  set_dont_use [get_lib_cells $master]
  return $cell
}

# mean arrival at each slice's port registers without its trim, the latest slice at each corner; a trimmed
# slice's pin takes the arrival and edge at its trim cell's input, a few microns away
proc latest_slice_ports {} {
  lmap scene {slow fast} {
    tcl::mathfunc::max {*}[lmap cell [get_cells -filter "ref_name == nx_slice"] {
      set pin [get_pins [get_full_name $cell]/clk]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[string match slice_clock_trim* [get_full_name [get_property $driver instance]]]} {
        set pin [get_pins [get_full_name [get_property $driver instance]]/A]
      }
      expr {[mid_arrival $scene $pin] + [slice_latency $scene $pin]}
    }]
  }
}

# gaps between the latest slice's port registers and the spine's, slow and fast
proc spine_gaps {port_pins} {
  lmap scene {slow fast} latest [latest_slice_ports] { expr {$latest - [mean_arrival $scene $port_pins]} }
}

# change in the number of cells of a delay chain that leaves the smaller larger gap over the corners, from
# each cell's mean delay at each corner
proc chain_change {chain gaps} {
  set steps {}
  foreach scene {slow fast} {
    set first [lindex [clock_arrival $scene [get_pins [[lindex $chain 0] getName]/A]] 0]
    set last [lindex [clock_arrival $scene [get_pins [[lindex $chain end] getName]/Y]] 0]
    lappend steps [expr {($last - $first) / [llength $chain]}]
  }
  set best 0
  for {set change [expr {1 - [llength $chain]}]} {$change <= 10} {incr change} {
    set left [lmap gap $gaps step $steps { expr {$gap - $change * $step} }]
    if {[widest $left] < [widest [lmap gap $gaps step $steps { expr {$gap - $best * $step} }]]} {
      set best $change
    }
  }
  return $best
}
