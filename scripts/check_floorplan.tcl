source flow/slice/settings.tcl
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# utilization: cells with taps and buffers, plus macros, over the core; two points either way
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f %%" $utilization]
if {abs($utilization - 46.0) > 2.0} {
  fail "utilization is not within 46 +- 2 %"
}

# keep-outs: no cell inside a macro's halo, and a half-density strip at each pin edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      dict incr intruders [plain [$macro getName]]
    }
  }
}
dict for {macro count} $intruders {
  fail "$count cells lie in the halo of $macro"
}
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $hold_strip_density &&
        abs(([$area xMin] + [$area xMax]) / 2 - $pin_x) < 6 * $dbu &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  if {!$found} {
    fail "no hold buffer strip at the pins of [plain [$macro getName]]"
  }
}

# macro columns and orientation: pins of both list columns face the lanes, bucket pins face west
set list_banks {}
set bucket_banks {}
foreach macro $macros {
  lappend [expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? "list_banks" : "bucket_banks"}] $macro
}
set columns [lsort -unique -integer [lmap bank $list_banks {lindex [$bank getLocation] 0}]]
if {[llength $columns] != 2} {
  fail "list banks stand in [llength $columns] columns"
} else {
  foreach bank $list_banks {
    set x [lindex [$bank getLocation] 0]
    set want [expr {$x == [lindex $columns 0] ? "MY" : "R0"}]
    if {[$bank getOrient] ne $want} {
      fail "list bank [plain [$bank getName]] is [$bank getOrient], not $want"
    }
  }
  foreach column $columns {
    set count [llength [lsearch -all [lmap bank $list_banks {lindex [$bank getLocation] 0}] $column]]
    if {$count > 3} {
      fail "$count list banks in one column"
    }
  }
}
set north 0
foreach bank $bucket_banks {
  set box [$bank getBBox]
  if {[$bank getOrient] ne "R0"} {
    fail "bucket bank [plain [$bank getName]] is [$bank getOrient], not R0"
  }
  if {[um [$box xMax]] < $width - $spine_strip - 0.1} {
    fail "bucket bank [plain [$bank getName]] is not at the spine edge"
  }
  if {[um [$box yMin]] > $height / 2} {
    incr north
  }
}
if {$north != [llength $bucket_banks] / 2} {
  fail "bucket banks are not split around mid-height"
}

# pin sides and layers
set width_dbu [$core xMax]
set height_dbu [$core yMax]
set trace_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$layer ni {M4 M5}} {
    fail "pin $name is on $layer"
  }
  if {[regexp {^(clu_valid|clu_data|clu_credit)\[(\d+)\]$} $name -> bus bit]} {
    set port [expr {$bus eq "clu_valid" ? $bit / 2 : ($bus eq "clu_data" ? $bit / 88 : $bit)}]
    set side [expr {$port < 4 ? "north" : "south"}]
  } elseif {[regexp {^trace_(in|out)\[(\d+)\]$} $name -> way bit]} {
    set side [expr {$way eq "in" ? "north" : "south"}]
    dict set trace_x $bit $way $x
    if {$layer ne "M5"} {
      fail "trace pin $name is on $layer"
    }
  } else {
    set side east
  }
  set at [expr {$y >= $height_dbu - 100 ? "north" : ($y <= 100 ? "south" : ($x >= $width_dbu - 100 ? "east" : "west"))}]
  if {$at ne $side} {
    fail "pin $name is on the $at edge, not the $side edge"
  }
}
dict for {bit ends} $trace_x {
  if {[dict get $ends in] != [dict get $ends out]} {
    fail "trace_out\[$bit\] is not straight below trace_in\[$bit\]"
  }
  if {[dict get $ends in] > [lindex [lsort -integer [lmap bank $list_banks {[$bank getBBox] xMax}]] 0]} {
    fail "trace_in\[$bit\] is not over the far list column"
  }
}

# routing layers: supply shapes, and the flow's setting, within M5
set top_layer [[[ord::get_db] getTech] findLayer M5]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "supply [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set script [read [open flow/slice/floorplan.tcl]]
if {![regexp {set_routing_layers -signal M\d+-M(\d+) -clock M\d+-M(\d+)} $script -> signal clock] || $signal > 5 || $clock > 5} {
  fail "the flow routes above M5"
}

# scan chains: two, from scan_in to scan_out through every scan flop, and scan_en on a tree of buffers
proc driver_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# the next scan flop or the scan output behind a net, through the buffers and inverters that repair put in
proc chain_step {net chain} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set later {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          lappend later [[driver_term $inst] getNet]
        }
      }
    }
    set front $later
  }
  return ""
}

set lengths {}
for {set chain 0} {$chain < 2} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set step [chain_step $net $chain]
    if {$step eq "" || $step eq "end"} {
      break
    }
    if {[dict get $scan_flops [$step getName]]} {
      fail "scan flop [plain [$step getName]] is in a chain twice"
      break
    }
    dict set scan_flops [$step getName] 1
    incr length
    set net [[$step findITerm QN] getNet]
  }
  if {$step ne "end"} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
puts "scan chains: [join $lengths { and }] flops"
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
  fail "$missing scan flops are in no chain"
}
if {[llength $lengths] == 2 && abs([lindex $lengths 0] - [lindex $lengths 1]) > 1} {
  fail "scan chains are not balanced"
}
set enable [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    incr direct
  }
}
if {$direct > 32} {
  fail "scan_en drives $direct scan flops without buffers"
}

if {$failures} {
  puts "floorplan check: $failures faults"
  exit 1
}
puts "floorplan check: pass"
