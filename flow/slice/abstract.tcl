set source [open $abstract_in]
set lines [split [read $source] "\n"]
close $source

# outline of the block
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    break
  }
}

# blockages cut back to the outline; pins, and with them the supply straps' ends, stay as they are
set blockage 0
set trimmed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set blockage 1
  } elseif {$blockage && [regexp {^\s*END\s*$} $line]} {
    set blockage 0
  } elseif {$blockage && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    if {$box ne [list $x0 $y0 $x1 $y1]} {
      incr trimmed
      set line "$head[join $box { }] ;"
    }
  }
  lappend result $line
}
set sink [open $abstract_out w]
puts -nonewline $sink [join $result "\n"]
close $sink
puts "$abstract_out: $trimmed blockages cut back to the $width x $height outline"
