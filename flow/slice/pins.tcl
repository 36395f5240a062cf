set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cluster port quarters start east of the far list column
set far_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set far_right [expr {max($far_right, double([[$inst getBBox] xMax]) / $dbu + $halo)}]
  }
}
set port_x [expr {$far_right + 1.0}]
set port_span [expr {($width - 1.0 - $port_x) / 4}]
set spine_y1 [expr {($height - $spine_pin_span) / 2}]
set spine_y2 [expr {($height + $spine_pin_span) / 2}]

# cluster ports 0 to 3 north and 4 to 7 south, above and below their registers
for {set port 0} {$port < 8} {incr port} {
  set pins [list "clu_valid\[[expr {2 * $port}]\]" "clu_valid\[[expr {2 * $port + 1}]\]" "clu_credit\[$port\]"]
  for {set bit 0} {$bit < 88} {incr bit} {
    lappend pins "clu_data\[[expr {88 * $port + $bit}]\]"
  }
  set edge [expr {$port < 4 ? "top" : "bottom"}]
  set x1 [expr {$port_x + ($port % 4) * $port_span}]
  set_io_pin_constraint -pin_names $pins -region $edge:$x1-[expr {$x1 + $port_span}]
}

# link, register bus, clock, reset and scan enable pins face the spine
set spine_pins [get_ports {clk rst_n rec_* reg_* bar_done scan_en}]
set_io_pin_constraint -pin_names $spine_pins -region right:$spine_y1-$spine_y2

# scan chain pins at the south end of the spine edge, nearest the parent's scan ports
set scan_pin_span 4.0
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_out[*]}] \
  -region right:$port_band-[expr {$port_band + $scan_pin_span}]

# the trace pins stay where the floorplan fixed them
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
