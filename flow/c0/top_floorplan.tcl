source flow/top/floorplan.tcl
set a0_pins $::env(TOP_A0_PINS)
source flow/c0/a0_pins.tcl

write_db $out/floorplan.odb
