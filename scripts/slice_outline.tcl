if {[info exists ::env(SLICE_SETTINGS)]} {
  source $::env(SLICE_SETTINGS)
} else {
  source flow/slice/settings.tcl
}
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
# the synthesized netlist before the first full pass, the routed layout after it
if {[info exists ::env(SLICE_DEF)]} {
  read_def $::env(SLICE_DEF)
} else {
  read_verilog $::env(SLICE_NETLIST)
  link_design nx_slice
}

proc area_of {master} {
  set cell [[ord::get_db] findMaster $master]
  return [expr {[$cell getWidth] * [$cell getHeight] / 1e6}]
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / 1e3}] [expr {[$cell getHeight] / 1e3}]]
}

# cell area with taps and buffers, without fill; a synthesized netlist gets the scan flops that replace its flops
set cells 0.0
set macros 0.0
set flops 0
set registers 0.0
set lane_registers 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set cells [expr {$cells + $area}]
  if {[regexp {^(DFFHQN|SDFH)x} [$master getName]]} {
    set registers [expr {$registers + $area}]
    if {[string match DFFHQNx1_* [$master getName]]} {
      incr flops
    }
    if {[regexp {^g_(lane|bank)\[} [string map {\\ ""} [$inst getName]]]} {
      set lane_registers [expr {$lane_registers + $area}]
    }
  }
}
set scan [expr {$flops * ([area_of SDFHx1_ASAP7_75t_R] - [area_of DFFHQNx1_ASAP7_75t_R])}]
set total [expr {$cells + $scan + $macros}]
set derived_width [expr {sqrt($total / 0.46 / 2)}]
set grid_width [expr {ceil($derived_width / 0.27 - 1e-9) * 0.27}]
puts [format "cells %.1f um2, scan %.1f um2 (%d flops), macros %.1f um2" $cells $scan $flops $macros]
puts [format "area rule %.1f um2: %.2f x %.2f um, on the grid %.2f x %.2f um; outline %.2f x %.2f um" \
  [expr {$total / 0.46}] $derived_width [expr {2 * $derived_width}] $grid_width [expr {2 * $grid_width}] $width $height]
puts [format "utilization in the outline %.1f %%" [expr {100.0 * $total / ($width * $height)}]]

set failures 0
if {$width < $derived_width - 0.54 || $height != 2 * $width} {
  puts "outline is not the area rule's"
  incr failures
}
if {[info exists ::env(SLICE_DEF)] && $total > 0.46 * $width * $height} {
  puts "routed slice fills more than 46 % of its outline"
  incr failures
}

# fit of both list columns, the bucket column and the bands at each accepted lane count
set lane_area [expr {$lane_registers / $registers * ($cells + $scan) / [llength [lsort -unique [regexp -all -inline {g_lane\[\d+\]} [join [lmap i [[ord::get_db_block] getInsts] {string map {\\ ""} [$i getName]}]]]]]}]
lassign [size_of fakeram_256x64] list_width list_height
lassign [size_of fakeregfile_128x64] bucket_width bucket_height
# banks stand on a 2.16 um grid, which can widen each gap by up to one step
set bank_grid 2.16
set bucket_pitch [expr {ceil(($bucket_height + 2 * $halo) / $bank_grid - 1e-6) * $bank_grid}]
set list_pitch [expr {ceil(($list_height + 2 * $halo) / $bank_grid - 1e-6) * $bank_grid}]
set bucket_column [expr {2 * $bucket_pitch + 2 * $bucket_height + $fifo_gap + 2 * $bank_grid + 2 * $halo}]
puts [format "lane logic %.1f um2 a lane; bucket column %.1f um" $lane_area $bucket_column]
if {$bucket_column > $height} {
  puts "bucket column does not fit"
  incr failures
}
foreach lanes {3 4 5} {
  set far [expr {($lanes + 1) / 2}]
  set inner_pitch [expr {ceil(($list_height + max(2 * $halo, $inner_channel)) / $bank_grid - 1e-6) * $bank_grid}]
  set column [expr {max(($far - 1) * $list_pitch, ($lanes - $far - 1) * $inner_pitch) + $list_height + 2 * $halo}]
  set tall [expr {$column + 2 * $port_band}]
  set band_needed [expr {$lanes * $lane_area / 0.6 / $column}]
  set wide [expr {2 * $list_width + $bucket_width + 4 * $halo + $lanes_band + $spine_strip}]
  set fits [expr {$tall <= $height && $wide <= $width && $band_needed <= $lanes_band}]
  puts [format "LANES %d: columns %d and %d, height %.1f of %.1f um, width %.1f of %.1f um, lanes band %.1f of %.1f um: %s" \
    $lanes $far [expr {$lanes - $far}] $tall $height $wide $width $band_needed $lanes_band [expr {$fits ? "fits" : "does not fit"}]]
  if {!$fits} {
    incr failures
  }
}
if {$failures} {
  exit 1
}
