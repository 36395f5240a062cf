source flow/slice/libraries.tcl
if {[info exists ::env(SLICE_SETTINGS)]} {
  source $::env(SLICE_SETTINGS)
} else {
  source flow/slice/settings.tcl
}
set out $::env(SLICE_STAGE_DIR)

read_verilog $::env(SLICE_NETLIST)
link_design nx_slice
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

# constraints complete
if {![check_setup -verbose]} {
  error "constraints leave ports or endpoints open"
}

# outline
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# signals route on M2 to M5; M1 holds the rails and the ways into the cells' pins
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# banks stand on the rows (0.27 um) and on the M4 tracks (0.048 um), or the router finds no way into their pins
set bank_grid 2.16

# list banks, two facing columns
set list_banks [instances_of fakeram_256x64]
lassign [master_size fakeram_256x64] list_width list_height
set lanes [llength $list_banks]
set far_count [expr {($lanes + 1) / 2}]
set far_banks [lrange $list_banks 0 [expr {$far_count - 1}]]
set inner_banks [lrange $list_banks $far_count end]
set far_x 0.0
set inner_x [expr {round(($list_width + $lanes_band) / 0.054) * 0.054}]

proc place_column {banks x bank_height gap orientation} {
  set pitch [expr {ceil(($bank_height + $gap) / $::bank_grid - 1e-6) * $::bank_grid}]
  set count [llength $banks]
  set column [expr {($count - 1) * $pitch + $bank_height}]
  set bottom [expr {round(($::height - $column) / 2 / $::bank_grid) * $::bank_grid}]
  set i [expr {$count - 1}]
  foreach bank $banks {
    place_macro -macro_name $bank -location [list $x [expr {$bottom + $i * $pitch}]] -orientation $orientation -exact
    incr i -1
  }
}

# far column is flipped so that its pins face the lanes
place_column $far_banks $far_x $list_height [expr {2 * $halo}] MY
place_column $inner_banks $inner_x $list_height [expr {max(2 * $halo, $inner_channel)}] R0

# bucket banks near the spine, north pair above the record fifo and south pair below
set bucket_banks [instances_of fakeregfile_128x64]
lassign [master_size fakeregfile_128x64] bucket_width bucket_height
# on an odd site no M3 track crosses their 24 nm wide pins; a via dropped onto a pin put its M4 cover against
# the bank's own supply stripes, 24 nm past the pins
set bucket_x [expr {$width - $spine_strip - $bucket_width}]
set bucket_site [expr {int(floor($bucket_x / 0.054 + 1e-6))}]
set bucket_x [expr {($bucket_site - 1 + $bucket_site % 2) * 0.054}]

# the M5 straps pass half a pitch either side of their pin edge, because the straps' via stacks in the halo
# shut the pins in when they come within half a micron
set strap_offset [expr {fmod($bucket_x + $strap_pitch / 2, $strap_pitch)}]
set bucket_pitch [expr {ceil(($bucket_height + 2 * $halo) / $bank_grid - 1e-6) * $bank_grid}]
set north_y [expr {ceil(($height / 2 + $fifo_gap / 2) / $bank_grid) * $bank_grid}]
set south_y [expr {floor(($height / 2 - $fifo_gap / 2 - $bucket_pitch - $bucket_height) / $bank_grid) * $bank_grid}]
set positions [list [expr {$north_y + $bucket_pitch}] $north_y [expr {$south_y + $bucket_pitch}] $south_y]
foreach bank $bucket_banks y $positions {
  place_macro -macro_name $bank -location [list $bucket_x $y] -orientation R0 -exact
}

# hold buffer room: a strip at each pin edge held at half density, five buffers per input
set strips {}
set endcap_width [lindex [master_size TAPCELL_ASAP7_75t_R] 0]
set site 0.054
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set strip [expr {100.0 / $hold_strip_density * $hold_buffers_per_input * $inputs * $hold_buffer_area / ($y2 - $y1)}]
  if {[$inst getOrient] eq "MY"} {
    set start [expr {ceil(($x2 + $halo) / $site) * $site + $endcap_width + $site}]
    set region [list $start $y1 [expr {min($start + $strip, $width)}] $y2]
    set outward 1
  } else {
    set end [expr {floor(($x1 - $halo) / $site) * $site - $endcap_width - $site}]
    set region [list [expr {max($end - $strip, 0)}] $y1 $end $y2]
    set outward -1
  }
  create_blockage -region $region -max_density $hold_strip_density
  lappend strips [list $region $outward]
}

# port registers fenced at their pins
proc fence {name box pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "fence $name matches no cell"
  }
  puts "fence $name: $members cells"
}

# cluster ports by quarter of the edge, trace stages over the far column, link and register bus at the spine
set far_right [expr {$far_x + $list_width + $halo}]
set port_x [expr {$far_right + 1.0}]
set port_span [expr {($width - 1.0 - $port_x) / 4}]
set spine_y1 [expr {($height - $spine_pin_span) / 2}]
set spine_y2 [expr {($height + $spine_pin_span) / 2}]
for {set port 0} {$port < 8} {incr port} {
  set x1 [expr {$port_x + ($port % 4) * $port_span}]
  set y1 [expr {$port < 4 ? $height - $port_band : 0}]
  fence cluster_port_$port [list $x1 $y1 [expr {$x1 + $port_span}] [expr {$y1 + $port_band}]] \
    "^(g_port\\\[$port\\\]\\.u_port\\.|credit_returned\\\[$port\\\])"
}
fence trace_north [list 0 [expr {$height - $port_band}] $far_right $height] {^u_trace_pipe\.north_stage}
fence trace_south [list 0 0 $far_right $port_band] {^u_trace_pipe\.south_stage}
fence spine [list [expr {$width - $spine_strip}] $spine_y1 $width $spine_y2] {^(reset_n|u_record_input\.(link_|rec_credit)|u_registers\.(bus_|reg_ready|reg_read_data)|u_drain_monitor\.bar_done)}

# rows are cut a halo away from every macro, so the ring stays free of cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# a tap column that crosses a hold buffer strip moves just past the strip's far side, because the placement
# check refuses fixed cells under a blockage; the move is a few microns, well inside the tap spacing
foreach strip $strips {
  lassign $strip region outward
  lassign [lmap value $region {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set site_width [expr {round($site * $dbu)}]
    if {$outward > 0} {
      set x [expr {(($x2 + $site_width - 1) / $site_width) * $site_width}]
    } else {
      set x [expr {(($x1 - [$box dx]) / $site_width) * $site_width}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}

source flow/slice/pdn.tcl

# trace pins over the far column, each output straight below its input
set trace_pitch 0.192
set trace_x [expr {$far_x + 0.6}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
      }
    }
  }
}
for {set bit 0} {$bit < 64} {incr bit} {
  while {1} {
    set x [expr {0.012 + round(($trace_x - 0.012) / 0.048) * 0.048}]
    set clear 1
    foreach {lo hi} $straps {
      if {$x > $lo - 0.15 && $x < $hi + 0.15} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    set trace_x [expr {$trace_x + 0.048}]
  }
  place_pin -pin_name "trace_in\[$bit\]" -layer M5 -location [list $x $height] -force_to_die_boundary
  place_pin -pin_name "trace_out\[$bit\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  set trace_x [expr {$x + $trace_pitch}]
}

source flow/slice/pins.tcl

# grid joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/floorplan.odb
write_def $out/floorplan.def
