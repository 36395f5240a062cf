source eco/procs.tcl

# spare cells for later metal-only changes, by b0's policy but placed from the start: each group stands by the
# registers of the units it serves, its inputs tied and its gates kept from change; the flops take the clock
# port's net before the tree is built and stay free, because the tree builder stops at a flop that is kept
# from change. The flops are dealt to the lists of scan chains in turn, each joining the nearest chain of its
# list, so that chains of equal length stay equal.
proc add_spares {groups kinds chains} {
  global eco_block spare_flops spare_cells touched_nets
  set eco_block [ord::get_db_block]
  set touched_nets {}
  foreach {group patterns} $groups {
    spare_group $group $patterns $kinds 24
  }
  set clock [[$eco_block findBTerm clk] getNet]
  set dealt [dict create]
  set index 0
  foreach flop $spare_flops {
    [$flop findITerm CLK] connect $clock
    dict lappend dealt [expr {$index % [llength $chains]}] $flop
    incr index
  }
  dict for {chain flops} $dealt {
    stitch_scan $flops [lindex $chains $chain]
  }

  # each flop takes scan_en from the nearest scan flop of the design, not from its neighbour in the chain, whose
  # branch of the scan_en tree can lie far off: a long wire there slowed the edge at 24 pins past 320 ps
  foreach flop $spare_flops {
    lassign [center $flop] x y
    set nearest inf
    set enable NULL
    foreach inst [$eco_block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || $inst in $spare_flops} continue
      lassign [center $inst] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set enable [[$inst findITerm SE] getNet]
      }
    }
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $enable
  }
  foreach inst $spare_cells {
    if {$inst ni $spare_flops} {
      $inst setDoNotTouch 1
    }
  }
  global_connect

  # legalization moves the spares alone
  set saved [lock_others $spare_cells]
  detailed_placement
  unlock $saved
  puts "spare cells: [llength $spare_cells], [llength $spare_flops] of them flops"
}
