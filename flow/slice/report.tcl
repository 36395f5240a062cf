set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] {$scene name}]

proc slack_of {pins delay args} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# setup at the slow corner, hold at each corner loaded
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
foreach scene $scenes {
  puts "hold at $scene: worst [slack_of [all_registers -data_pins] min -scenes $scene] ps, ports [slack_of [all_outputs] min -scenes $scene] ps"
}
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

# room kept for the arbitration change on the bank loop and the register read path; the register bus inputs,
# whose hold buffers against the 20 ps least input delay cost setup, are reported beside them
set loop {^(g_lane\[\d+\]\.u_lane|u_bank_arbiter|g_credit\[\d+\]\.u_credit)\.}
set reading {^u_registers\.(reg_read_data|reg_ready)}
set bus {^u_registers\.}
set loop_pins {}
set reading_pins [get_ports {reg_ready reg_read_data[*]}]
set bus_pins {}
foreach pin [all_registers -data_pins] {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp $loop $name]} {
    lappend loop_pins $pin
  } elseif {[regexp $reading $name]} {
    lappend reading_pins $pin
  } elseif {[regexp $bus $name]} {
    lappend bus_pins $pin
  }
}
foreach {group pins} [list "bank arbitration loop" $loop_pins "register read path" $reading_pins \
  "other register bus registers" $bus_pins] {
  puts "slack of the $group: [slack_of $pins max] ps"
  report_checks -to $pins -path_delay max
}

# clock tree
if {[get_property [get_clocks clk] is_propagated]} {
  foreach scene $scenes {
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
  }
  set slowest 0.0
  foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  puts "clock pin slew: worst [format %.1f $slowest] ps over the corners loaded"
}

# scan enable tree
set drivers 0
set widest 0
set nets [list [get_nets scan_en]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach pin $loads {
      set cell [get_property [get_property $pin instance] ref_name]
      if {[string match BUF* $cell]} {
        incr drivers
        lappend next [get_nets -of_objects [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]]
      }
    }
  }
  set nets $next
}
puts "scan_en tree: $drivers buffers, largest fanout $widest"

# thresholds and area
set cells 0
set fast_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
puts "cells $cells ([format %.1f $cell_area] um2), of them SLVT [format %.1f [expr {100.0 * $fast_cells / $cells}]] %"
report_design_area
