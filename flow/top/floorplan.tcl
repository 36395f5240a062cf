source flow/top/libraries.tcl
source flow/top/settings.tcl
set out $::env(TOP_STAGE_DIR)

read_verilog $::env(TOP_NETLIST)
link_design nx_exchange
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# outline
set block [ord::get_db_block]
set slice_names [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nx_slice"} {
    lappend slice_names [$inst getName]
  }
}
set slices [lmap name [lsort -dictionary $slice_names] { $block findInst $name }]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# pins are snapped onto tracks when a slice is placed, which moves it by up to half a track
# pitch, so the nominal channel stays that far under the 12 um limit
set channel 11.95
set strip_rows 12
set strip [expr {$strip_rows * $row_height}]
set end_margin [expr {56 * $site_width}]

# the spine's north edge carries four producer ports, the register interface and the clocks,
# one pin every two vertical M5 tracks, plus 2 um at each corner and the stretches kept clear of
# the M5 grid straps
set north_ports [get_ports {prod_valid[0] prod_valid[1] prod_valid[2] prod_valid[3]
  prod_ready[0] prod_ready[1] prod_ready[2] prod_ready[3] prod_data[*] s_axil_* clk aclk rst_n aresetn}]
set north_count 0
foreach port $north_ports {
  if {[regexp {prod_data\[(\d+)\]} [get_full_name $port] -> bit] && $bit >= 256} continue
  incr north_count
}
set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set strap_keepout [expr {2 * $m5_strap_width + $m5_strap_spacing + 2 * $pin_strap_clearance * $m5_pitch}]
set pin_span [expr {$north_count * 2 * $m5_pitch / (1.0 - $strap_keepout / $m5_strap_pitch) + $strap_keepout}]
set spine [expr {ceil(($pin_span + 4.0) / $site_width) * $site_width}]

set slice_rows [expr {int(ceil($slice_height / $row_height))}]
set die_height [expr {(2 * $strip_rows + $slice_rows) * $row_height}]
set die_width [expr {2 * $end_margin + 8 * $slice_width + 6 * $channel + $spine}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices
# west copies are placed R0 and east copies MY, so every slice has its link pins facing the spine
set pitch [expr {$slice_width + $channel}]
foreach inst $slices {
  regexp {(\d+)} [$inst getName] -> index
  if {$index < 4} {
    set x [expr {$end_margin + $index * $pitch}]
    set orientation R0
  } else {
    set x [expr {$spine_right + ($index - 4) * $pitch}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation $orientation
  $inst setPlacementStatus FIRM
  if {$index == 3} {
    set spine_left [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set spine_right [expr {$spine_left + $spine}]
  }
}

# rows and taps
set halo_x 1.0
set halo_y $row_height
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# cluster and trace pins
# each port lands on the die edge straight above or below the slice pin that it feeds, on that pin's layer;
# the location is the pin's centre, so it stands half its length inside the edge
set pin_length 0.4
foreach inst $slices {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clu_|trace_)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set port [lindex [$net getBTerms] 0]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[$pin_box yMin] > $middle ? $die_height - $pin_length / 2 : $pin_length / 2}]
    place_pin -pin_name [$port getName] -layer [$layer getName] -location [list $x $y] -pin_size [list $width $pin_length]
  }
}

# spine pins
set north_group [list]
set south_group [list]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clu_|trace_)} $name]} continue
  if {[regexp {^prod_\w+\[(\d+)\]} $name -> bit]} {
    set producer [expr {[string match prod_data* $name] ? $bit / 64 : $bit}]
    if {$producer < 4} { lappend north_group $name } else { lappend south_group $name }
  } elseif {[regexp {^(s_axil_|clk$|aclk$|rst_n$|aresetn$)} $name]} {
    lappend north_group $name
  } else {
    lappend south_group $name
  }
}
set_io_pin_constraint -pin_names $north_group -region [list top:[expr {$spine_left + 2}]-[expr {$spine_right - 2}]]
set_io_pin_constraint -pin_names $south_group -region [list bottom:[expr {$spine_left + 2}]-[expr {$spine_right - 2}]]
set keepouts {}
set first [expr {int(floor(($spine_left - $m5_strap_offset) / $m5_strap_pitch))}]
set last [expr {int(ceil(($spine_right - $m5_strap_offset) / $m5_strap_pitch))}]
for {set strap $first} {$strap <= $last} {incr strap} {
  set begin [expr {$m5_strap_offset + $strap * $m5_strap_pitch - $pin_strap_clearance * $m5_pitch}]
  set end [expr {$begin + $strap_keepout}]
  foreach edge {top bottom} {
    lappend keepouts -exclude $edge:$begin-$end
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$keepouts

puts [format "outline %.3f x %.3f um, spine %.3f um, slice %.3f x %.3f um" \
  $die_width $die_height $spine $slice_width $slice_height]
write_db $out/floorplan.odb
