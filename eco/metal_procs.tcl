# procedures of the metal-only change: spare cells rewired, every cell and fill kept in place

# the net on a pin of a cell, which must exist and be connected
proc pin_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return [$iterm getNet]
}

# a spare cell that b0 placed takes the given nets on its inputs, in place of its tie, and keeps its place;
# every input of a used spare must then carry a signal. Returns the net on its output, made if it has none.
proc use_spare {name inputs} {
  global eco_block touched_nets used_spares
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "no spare cell $name"
  }
  if {[dict exists $used_spares $name]} {
    error "spare $name is used twice"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_*_tie_*_low [$old getName]]} {
      error "$name/$pin is not on a spare tie"
    }
    lappend touched_nets [$old getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie_*_low [[$iterm getNet] getName]]} {
      error "$name/[[$iterm getMTerm] getName] is left on its tie"
    }
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $eco_block ${name}_output]
        $iterm connect $output
      }
      lappend touched_nets [$output getName]
    }
  }
  $inst setDoNotTouch 1
  dict set used_spares $name 1
  return $output
}

# every cell of the layout, taps and fill included, by name: cell, place and orientation
proc base_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# cells added, removed, resized and moved or turned against a base snapshot
proc base_changes {start} {
  set now [base_snapshot]
  set added 0
  set resized 0
  set moved 0
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] cell x y orient
    lassign $state now_cell now_x now_y now_orient
    if {$cell ne $now_cell} {
      incr resized
    }
    if {$x != $now_x || $y != $now_y || $orient ne $now_orient} {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $start] { if {[dict exists $now $name]} continue; set name }]]
  puts "cells of every kind, fill and taps included: added $added, removed $removed, resized $resized, moved $moved"
  return [list $added $removed $resized $moved]
}
