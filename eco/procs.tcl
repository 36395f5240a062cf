source tools/eco_commands.tcl

# nets of the routed netlist that carry named RTL signals, as eco/net_map.py found them: the polarity of
# the first list, then the nets of that polarity and those of the other
proc read_signal_map {file} {
  set map [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] signal polarity same other
    dict set map $signal [list $polarity [split $same " "] [split $other " "]]
  }
  close $stream
  return $map
}

# every net that carries a signal: polarity, nets of that polarity, nets of the other
proc signal_nets {signal} {
  global signal_map eco_block
  if {![dict exists $signal_map $signal]} {
    error "no net of the a0 netlist carries $signal"
  }
  lassign [dict get $signal_map $signal] polarity same other
  set nets {}
  foreach names [list $same $other] {
    set found {}
    foreach name $names {
      if {$name eq ""} continue
      set net [$eco_block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of $signal is not in the database"
      }
      lappend found $net
    }
    lappend nets $found
  }
  return [list $polarity {*}$nets]
}

# the net that carries a signal in the polarity asked for; an inverter is added where only the other
# polarity is there, and shared by every later use
proc signal_net {signal {polarity +}} {
  if {[dict exists $::inverted_signals $signal$polarity]} {
    return [dict get $::inverted_signals $signal$polarity]
  }
  lassign [signal_nets $signal] found same other
  if {$found eq $polarity} {
    return [lindex $same 0]
  }
  if {[llength $other]} {
    return [lindex $other 0]
  }
  set name [string map {[ _ ] _ . _} $signal]
  set inverse [gate INVx1_ASAP7_75t_R eco_${name}_[expr {$polarity eq "+" ? "p" : "n"}] [list A [lindex $same 0]]]
  dict set ::inverted_signals $signal$polarity $inverse
  return $inverse
}
set inverted_signals [dict create]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

# a new gate with its inputs on the nets given; returns the new net on its output
proc gate {cell name inputs} {
  global eco_block eco_cells
  set inst [odb::dbInst_create $eco_block [master $cell] $name]
  if {$inst eq "NULL"} {
    error "cell $name is there already"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $eco_block ${name}_output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lappend eco_cells $inst
  return $output
}

proc connect_pin {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}

# registers are named as the b0 synthesis names them, so that the checks pair them
proc synthesis_register {register} {
  global synthesis_text
  set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $register]
  if {![regexp "\\\\($pattern\\$\[A-Za-z0-9_\$\]+) " $synthesis_text -> name]} {
    error "the b0 synthesis has no register $register"
  }
  return $name
}

# a new scan flop; clock, scan input and scan enable are joined when it has a place
proc register {register {d ""}} {
  global eco_block eco_cells new_flops
  # brackets in the name are escaped, as in the names that the netlist reader gave the a0 flops, or the
  # DEF and the netlist would read them as bus bits
  set name [string map {[ \\[ ] \\]} [synthesis_register $register]]
  set inst [odb::dbInst_create $eco_block [master SDFHx1_ASAP7_75t_R] $name]
  if {$d ne ""} {
    [$inst findITerm D] connect $d
  }
  set output [odb::dbNet_create $eco_block "[string map {[ _ ] _ . _} $register]_qn"]
  [$inst findITerm QN] connect $output
  lappend eco_cells $inst
  lappend new_flops $inst
  return $output
}

# a flop's D net is known only once its cone is built, so the cone can read the flop's output first
proc register_input {register d} {
  [[register_named $register] findITerm D] connect $d
}

proc register_named {register} {
  global eco_block
  set inst [$eco_block findInst [synthesis_register $register]]
  if {$inst eq "NULL"} {
    error "no register $register in the a0 database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new cells start at the mean place of the placed cells they connect to, new neighbours included
proc place_near_loads {cells} {
  set placed [dict create]
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[$neighbour isPlaced] || [dict exists $placed $neighbour]} {
            lassign [center $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      dict set placed $inst 1
    }
  }
  foreach inst $cells {
    if {![dict exists $placed $inst]} {
      error "[$inst getName] connects to nothing placed"
    }
    $inst setPlacementStatus PLACED
  }
}

# leaf nets of a clock's tree with only buffers, and an even count of inverters, back to its port
proc ungated_leaves {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0} continue
    set current $net
    set inverted 0
    while {$current ne $root && $current ne "NULL"} {
      set driver NULL
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set cell [[$driver getMaster] getName]
      if {[string match INV* $cell]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match BUF* $cell]} {
        break
      }
      set current [[$driver findITerm A] getNet]
    }
    if {$current eq $root && !$inverted} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

# each new flop joins the nearest ungated leaf of its clock whose flops stay under the largest count of any
# leaf, so no leaf buffer is loaded past what the tree builder gave its neighbours
proc join_clock_leaves {flops clock} {
  global touched_nets
  set leaves [ungated_leaves $clock]
  set limit [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  foreach flop $flops {
    lassign [center $flop] x y
    set best {}
    set nearest inf
    foreach leaf $leaves {
      lassign $leaf net count
      if {$count >= $limit} continue
      foreach iterm [$net getITerms] {
        if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [center [$iterm getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $net
        }
      }
    }
    if {$best eq ""} {
      error "no clock leaf of $clock has room for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    lappend touched_nets [$best getName]
    set index [lsearch -index 0 $leaves $best]
    lset leaves $index 1 [expr {[lindex $leaves $index 1] + 1}]
    puts [format "%s: clock from %s, %.1f um from its nearest flop" [$flop getName] [$best getName] [expr {$nearest / 1000.0}]]
  }
}

# scan chain of every scan flop, by its scan input back through repeaters to a scan_in port
proc scan_chains {} {
  set block [ord::get_db_block]
  set chain [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set path {}
    set net [[$inst findITerm SI] getNet]
    set found ""
    while {$net ne "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set found [[lindex $bterms 0] getName]
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      if {[dict exists $chain $driver]} {
        set found [dict get $chain $driver]
        break
      }
      lappend path $driver
      set pin [expr {[string match SDF* [[$driver getMaster] getName]] ? "SI" : "A"}]
      set net [[$driver findITerm $pin] getNet]
    }
    foreach member [concat [list $inst] $path] {
      if {[string match SDF* [[$member getMaster] getName]]} {
        dict set chain $member $found
      }
    }
  }
  return $chain
}

# new flops go into the chain of the nearest scan flop of their clock, ahead of it; where a chain would
# get an odd count its parity would turn, so one flop moves to the next nearest chain that is odd too
proc stitch_scan {flops ports} {
  global touched_nets
  set chain [scan_chains]
  set members [dict create]
  foreach flop $flops {
    lassign [center $flop] x y
    set choices {}
    dict for {inst port} $chain {
      if {$port ni $ports || [lsearch $flops $inst] >= 0} continue
      lassign [center $inst] other_x other_y
      lappend choices [list $inst $port [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
    set choices [lsort -real -index 2 $choices]
    dict set members $flop $choices
  }

  # first choice by distance, then parity
  set assigned [dict create]
  dict for {flop choices} $members {
    dict set assigned $flop [lindex $choices 0]
  }
  while 1 {
    set counts [dict create]
    dict for {flop choice} $assigned {
      dict incr counts [lindex $choice 1]
    }
    set odd [lmap {port count} $counts { if {$count % 2} { set port } else continue }]
    if {[llength $odd] < 2} break
    set best {}
    set cost inf
    dict for {flop choice} $assigned {
      if {[lindex $choice 1] ni $odd} continue
      foreach other [dict get $members $flop] {
        if {[lindex $other 1] in $odd && [lindex $other 1] ne [lindex $choice 1]} {
          set extra [expr {[lindex $other 2] - [lindex $choice 2]}]
          if {$extra < $cost} {
            set cost $extra
            set best [list $flop $other]
          }
          break
        }
      }
    }
    if {$best eq ""} break
    dict set assigned {*}$best
  }

  dict for {flop choice} $assigned {
    lassign $choice next port
    set previous [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    lappend touched_nets [$previous getName] [[[$next findITerm SE] getNet] getName] [[[$flop findITerm QN] getNet] getName]
    puts "[$flop getName]: scan chain $port, ahead of [$next getName]"
  }
  set counts [dict create]
  dict for {inst port} $chain {
    if {$port in $ports} {
      dict incr counts $port
    }
  }
  dict for {flop choice} $assigned {
    dict incr counts [lindex $choice 1]
  }
  dict for {port count} $counts {
    puts "scan chain $port: $count flops, [expr {$count % 2 ? "inverting" : "not inverting"}]"
  }
}

# gates left without loads by the change, and the gates behind them
proc sweep_dead_logic {} {
  set block [ord::get_db_block]
  set own [dict create]
  foreach inst $::eco_cells {
    dict set own $inst 1
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set cell [$inst getMaster]
      if {[$cell isBlock] || [$inst isDoNotTouch] || [$cell getType] ne "CORE" || [dict exists $own $inst]} continue
      if {[regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP|TIE)} [$cell getName]]} continue
      set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
      if {[llength $outputs] == 0} continue
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend ::touched_nets [$net getName]
        }
      }
      puts "removed [$inst getName] ([$cell getName]), left without loads"
      set nets [lmap iterm $outputs { $iterm getNet }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# every cell but the ECO's own keeps its place through legalization
proc lock_others {movable} {
  set saved [dict create]
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      dict set saved $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $saved
}

proc unlock {saved} {
  dict for {inst status} $saved {
    $inst setPlacementStatus $status
  }
}

# cells of the start, without taps and fill, by name: cell and place
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $cell]} continue
    dict set cells [$inst getName] [list $cell {*}[$inst getLocation]]
  }
  return $cells
}

# cells added, removed, resized and moved against the start
proc cell_changes {start} {
  set now [cell_snapshot]
  set added 0
  set resized 0
  set moved 0
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] cell x y
    lassign $state now_cell now_x now_y
    if {$cell ne $now_cell} {
      incr resized
    }
    if {$x != $now_x || $y != $now_y} {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $start] { if {[dict exists $now $name]} continue; set name }]]
  puts "cells added $added, removed $removed, resized $resized, moved $moved"
  return [list $added $removed $resized $moved]
}

# worst setup at the slow corner and hold at both, in the mode of the session
proc slack_summary {label} {
  set line "$label:"
  foreach {scene delay} {slow max slow min fast min} {
    set slack none
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.1f $slack]
    }
    append line " [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack ps,"
  }
  puts [string trimright $line ,]
}

# repair restricted to the ECO: its own cells, the drivers of the nets it touched, and the cells of the logic
# it cut into, given by name, may change; everything else is held, and the marks that the start set are kept
proc repair_eco {setup_margin hold_margin {logic {}}} {
  global eco_cells touched_nets
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $eco_cells {
    dict set free $inst 1
  }
  foreach name $logic {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set free $inst 1
    }
  }
  set nets [lmap name [lsort -unique $touched_nets] { $block findNet $name }]
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
  set open_nets [dict create]
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set open_nets $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set free [$iterm getInst] 1
        }
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  repair_with_area_for_period
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach item $held {
    $item setDoNotTouch 0
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "repair added $added cells"
  return $added
}

# touched nets lose their wires, so the incremental route gives them new ones
proc clear_touched_wires {} {
  global touched_nets
  set cleared 0
  foreach name [lsort -unique $touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "nets to route again: $cleared"
}

# nets of the a0 netlist for the signals the change reads, found by eco/net_map.py on the a0 netlist and RTL
proc find_signals {top signals} {
  global eco_out
  set map $eco_out/signals.tsv
  exec python3 eco/net_map.py --top $top --netlist $::env(ECO_START_NETLIST) --lib {*}$::env(ECO_NET_LIBS) \
    --rtl {*}$::env(ECO_A0_RTL) --box {*}$::env(ECO_BOXES) --signal {*}$signals --out $map >@ stdout 2>@ stderr
  return [read_signal_map $map]
}

# a net whose driver only repeats or turns one of the given nets follows it once that one's loads move
proc follows {net group} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return [expr {[lsearch -exact $group [[$driver findITerm A] getNet]] >= 0}]
      }
    }
  }
  return 0
}

# a net that carries a signal from its own driver, and its polarity: new logic reads the old value there,
# since the nets that only repeat it follow the new value once the change moves their loads
proc signal_root {signal} {
  lassign [signal_nets $signal] found same other
  set all [concat $same $other]
  foreach net $same {
    if {![follows $net $all]} {
      return [list $found $net]
    }
  }
  foreach net $other {
    if {![follows $net $all]} {
      return [list [expr {$found eq "+" ? "-" : "+"}] $net]
    }
  }
  error "every net of $signal repeats another"
}

# gates of a cone that the given nets reach
proc reached_in {cone nets} {
  set reached [dict create]
  set work $nets
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $cone $inst] || [dict exists $reached $inst]} continue
      dict set reached $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return $reached
}

# gates in the fan-out of the given nets, on to registers, blocks and ports
proc fanout_cone {nets} {
  set cone [dict create]
  set work $nets
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [$inst getMaster]
      if {[dict exists $cone $inst] || [$cell isBlock] || [regexp {^(SDF|DFF|ICG)} [$cell getName]]} continue
      dict set cone $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return $cone
}

# gates in the fan-in of the given nets, back to registers, blocks and ports
proc fanin_cone {nets} {
  set cone [dict create]
  set work $nets
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [$inst getMaster]
      if {[dict exists $cone $inst] || [$cell isBlock] || [regexp {^(SDF|DFF|ICG)} [$cell getName]]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend work [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc root_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the loads of every net that carries a signal move to its new value, given in the polarity of the map's
# first list; loads of the nets of the other polarity get an inverter of the new value. Buffers and
# inverters that only repeat a carrier keep their input, so their own loads take the new value directly
# and no inversion is added twice. With a cone, only the loads inside it move, since other logic may read
# the same value and keep the a0 function.
proc redefine {signal polarity new name {cone ""}} {
  lassign [signal_nets $signal] found same other
  if {$found ne $polarity} {
    lassign [list $other $same] same other
  }
  set all [concat $same $other]
  set inverse ""
  set repeaters [dict create]
  foreach net $all {
    set driver [root_driver $net]
    if {$driver ne "" && [follows $net $all]} {
      dict set repeaters $driver 1
    }
  }
  foreach group [list $same $other] kind {same other} {
    foreach net $group {
      set loads {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $repeaters $inst]} continue
        if {$cone ne "" && ![dict exists $cone $inst]} continue
        lappend loads $iterm
      }
      if {[llength $loads] == 0} continue
      if {$kind eq "same"} {
        set value $new
      } else {
        if {$inverse eq ""} {
          set inverse [gate INVx1_ASAP7_75t_R ${name}_n [list A $new]]
        }
        set value $inverse
      }
      move_pins $loads $value
    }
  }
}

proc move_pins {loads to} {
  global touched_nets eco_cells moved_pins
  foreach iterm $loads {
    if {[lsearch -exact $eco_cells [$iterm getInst]] >= 0} continue
    set from [$iterm getNet]
    lappend moved_pins [list [$iterm getInst] [[$iterm getMTerm] getName] $from]
    $iterm disconnect
    $iterm connect $to
    lappend touched_nets [$from getName]
  }
  lappend touched_nets [$to getName]
}

# after a cut inside a cone, gates behind the cut that also feed logic outside the cone keep their a0
# value there: those loads move to a copy of the gate that reads the a0 values. The cone's outputs, and
# the gates that the arbiter's own state reaches (its decisions), carry the new value out.
proc keep_outside_loads {cone outputs decisions name} {
  global moved_pins old_value affected eco_cells
  set old_value [dict create]
  set affected [dict create]
  set work {}
  foreach pin $moved_pins {
    lassign $pin inst mterm net
    dict set old_value "[$inst getName]/$mterm" $net
    lappend work $inst
  }
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $affected $inst] || ![dict exists $cone $inst]} continue
    dict set affected $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend work [$load getInst]
          }
        }
      }
    }
  }
  set own [dict create]
  foreach inst $eco_cells {
    dict set own $inst 1
  }
  set copies 0
  foreach inst [dict keys $affected] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $outputs $net] >= 0 || [dict exists $decisions $inst]} continue
      set outside {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $cone [$load getInst]] && ![dict exists $own [$load getInst]]} {
          lappend outside $load
        }
      }
      if {[llength $outside] == 0} continue
      set kept [a0_value $net $name]
      foreach load $outside {
        $load disconnect
        $load connect $kept
      }
      lappend ::touched_nets [$net getName] [$kept getName]
    }
  }
  set moved_pins {}
}

# the a0 value of a net behind a cut, from copies of the gates between it and the cut
proc a0_value {net name} {
  global affected old_value
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![dict exists $affected $driver]} {
    return $net
  }
  if {[dict exists $old_value "net:[$net getName]"]} {
    return [dict get $old_value "net:[$net getName]"]
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set key "[$driver getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $old_value $key]} {
      lappend inputs [[$iterm getMTerm] getName] [dict get $old_value $key]
    } else {
      lappend inputs [[$iterm getMTerm] getName] [a0_value [$iterm getNet] $name]
    }
  }
  set copy [gate [[$driver getMaster] getName] ${name}_a0_[incr ::a0_copies] $inputs]
  dict set old_value "net:[$net getName]" $copy
  return $copy
}
set a0_copies 0
set moved_pins {}

# spare cells for later metal-only changes: each group sits at the mean place of the registers of the units
# that it serves, its cells named spare_GROUP_KIND_N, inputs tied low by the group's own tie cells (a tie
# drives at most tie_loads inputs) and outputs left open but a flop's, which carries the scan chain; the
# flops get a clock and a scan place from the
# callers, and hold_spares then marks every spare dont_touch. Returns the group's cells, ties included.
proc spare_group {group patterns kinds {tie_loads 12}} {
  global eco_block spare_flops spare_cells
  set xs {}
  set ys {}
  foreach inst [$eco_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spare group $group: no register matches $patterns"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set cells {}
  set inputs {}
  set count [dict create]
  foreach {kind cell number} $kinds {
    for {set index 0} {$index < $number} {incr index} {
      set name spare_${group}_${kind}_$index
      set inst [odb::dbInst_create $eco_block [master $cell] $name]
      if {$inst eq "NULL"} {
        error "cell $name is there already"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        # a flop's clock, scan input and scan enable are joined by the clock and scan steps
        if {[string match SDF* $cell] && $pin in {CLK SI SE}} continue
        lappend inputs $iterm
      }
      lappend cells $inst
      if {[string match SDF* $cell]} {
        # a flop's output carries the scan chain on
        [$inst findITerm QN] connect [odb::dbNet_create $eco_block ${name}_qn]
        lappend spare_flops $inst
      }
    }
  }
  set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $eco_block [master TIELOx1_ASAP7_75t_R] spare_${group}_tie_$tie]
    set net [odb::dbNet_create $eco_block spare_${group}_tie_${tie}_low]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_loads}] [expr {($tie + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend cells $inst
  }
  # the cells start in rows of eight around the group's place; legalization then takes the nearest free sites
  set index 0
  set columns 8
  set pitch 1080
  set row 270
  foreach inst $cells {
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns}]
    $inst setLocation [expr {$x + ($column - $columns / 2) * $pitch}] [expr {$y + $line * $row}]
    $inst setPlacementStatus PLACED
    incr index
  }
  lappend spare_cells {*}$cells
  puts [format "spare group %s: %d cells (%d ties) at %.2f %.2f um, by %d registers of %s" $group [llength $cells] $ties \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs] $patterns]
  return $cells
}
set spare_flops {}
set spare_cells {}

# spares and their ties are kept from repair and sweeping once they are wired
proc hold_spares {} {
  foreach inst $::spare_cells {
    $inst setDoNotTouch 1
  }
  puts "spare cells held: [llength $::spare_cells], [llength $::spare_flops] of them flops"
}
