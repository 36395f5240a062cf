# a0's pins, read from the pin section of a0's routed layout: each signal pin goes where a0's is, on the same layer
# and with the same shape, and is fixed there, so that the parent and the chip see a0's block
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stream [open $a0_pins]
set text [read $stream]
close $stream
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
set shapes [dict create]
foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $text] {
  dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "a0 has no pin $name"
  }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
  incr placed
}
puts "pins placed as a0's: $placed of [dict size $shapes]"
