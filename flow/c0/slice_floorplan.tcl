source flow/slice/floorplan.tcl
set a0_pins $::env(SLICE_A0_PINS)
source flow/c0/a0_pins.tcl

# the clock gates that synthesis inferred come with their test enable tied low; each goes to scan_en, so
# that every gate is open while the chains shift
set scan_enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  incr joined
}
puts "clock gates joined to scan_en: $joined"

write_db $out/floorplan.odb
write_def $out/floorplan.def
