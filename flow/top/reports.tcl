# insertion delay inside the slice for a rising edge at the clk pin, as its timing view states it,
# read at the slew that the pin sees
proc slice_insertion {scene slew} {
  set libraries [expr {$scene eq "fast" ? $::env(TOP_FAST_LIBS) : $::env(TOP_LIBS)}]
  set path [lsearch -inline -glob $libraries *nx_slice_*.lib]
  set file [open $path]
  set text [read $file]
  close $file
  set insertion {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $side]
    if {![regexp $pattern $text -> template values]} {
      error "$path gives no ${side}_clock_tree_path on clk"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend insertion [lindex $values 0]
      continue
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> index
    set index [split $index ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high || $i == [llength $index] - 1} {
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
        set before [lindex $values [expr {$i - 1}]]
        set value [expr {$before + $share * ([lindex $values $i] - $before)}]
        break
      }
    }
    lappend insertion $value
  }
  return $insertion
}

# early and late arrival of the rising clock edge at a clock pin
proc clock_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# midway arrival at each of a clock's registers, slices left out
proc register_arrivals {scene clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    lassign [clock_arrival $scene $pin] early late
    lappend arrivals [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# arrival, midway between early and late, at the top's clk and aclk registers and at each slice
# with the slice's own insertion added, by corner
proc report_clock_arrival {file_name} {
  set report [open $file_name w]
  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "nx_slice"} {
      lappend slices [get_full_name $cell]
    }
  }
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set groups [dict create clk [register_arrivals $scene clk] aclk [register_arrivals $scene aclk]]
    set totals {}
    set earliest {}
    set latest {}
    foreach slice $slices {
      set clock_pin [get_pins $slice/clk]
      lassign [clock_arrival $scene $clock_pin] early late
      lassign [slice_insertion $scene [get_property $clock_pin slew_max]] inside_early inside_late
      set pin [expr {($early + $late) / 2}]
      lappend totals [expr {$pin + ($inside_early + $inside_late) / 2}]
      lappend earliest [expr {$pin + $inside_early}]
      lappend latest [expr {$pin + $inside_late}]
      dict lappend groups slice_pins $pin
    }
    lassign [statistics [dict get $groups clk]] clk_first clk_mean clk_last
    lassign [statistics [dict get $groups aclk]] aclk_first aclk_mean aclk_last
    lassign [statistics [dict get $groups slice_pins]] pin_first pin_mean pin_last
    lassign [statistics $totals] total_first total_mean total_last
    puts $report [format "%s clk registers: %.1f to %.1f ps, mean %.1f, skew %.1f" \
      $scene $clk_first $clk_last $clk_mean [expr {$clk_last - $clk_first}]]
    puts $report [format "%s aclk registers: %.1f to %.1f ps, mean %.1f, skew %.1f, mean %+.1f against clk" \
      $scene $aclk_first $aclk_last $aclk_mean [expr {$aclk_last - $aclk_first}] [expr {$aclk_mean - $clk_mean}]]
    puts $report [format "%s slice clk pins: %.1f to %.1f ps; with the slice's earliest sink %+.1f to %+.1f, with its latest %+.1f to %+.1f, midway %+.1f to %+.1f against the clk registers' mean" \
      $scene $pin_first $pin_last \
      [expr {[tcl::mathfunc::min {*}$earliest] - $clk_mean}] [expr {[tcl::mathfunc::max {*}$earliest] - $clk_mean}] \
      [expr {[tcl::mathfunc::min {*}$latest] - $clk_mean}] [expr {[tcl::mathfunc::max {*}$latest] - $clk_mean}] \
      [expr {$total_first - $clk_mean}] [expr {$total_last - $clk_mean}]]
    set all [concat [dict get $groups clk] $totals]
    puts $report [format "%s clk registers and slices together: skew %.1f" \
      $scene [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  set slowest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  puts $report [format "clock pin slew at the registers: worst %.1f ps over the corners" $slowest]
  set slowest 0.0
  foreach slice $slices {
    set slowest [expr {max($slowest, [get_property [get_pins $slice/clk] slew_max])}]
  }
  puts $report [format "clock pin slew at the slices: worst %.1f ps over the corners" $slowest]
  close $report
  set report [open $file_name]
  puts -nonewline [read $report]
  close $report
}

# setup room on the register read path, kept for the clear-on-read counter
proc report_read_path {} {
  set reading_pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match {u_registers.response_data*} [get_full_name $pin]]} {
      lappend reading_pins $pin
    }
  }
  set path [lindex [find_timing_paths -to $reading_pins -path_delay max -group_path_count 1] 0]
  puts "slack of the register read path: [format %.1f [get_property $path slack]] ps"
}

# setup at the slow corner and hold at both
proc report_corners {file_name} {
  set report [open $file_name w]
  foreach {scene delay} {slow max slow min fast min} {
    set failing 0
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      incr failing
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst 1e6
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $report [format "%s at %s: worst %.1f ps, total %.1f ps over %d failing ends" $check $scene $worst $total $failing]
  }
  close $report
  set report [open $file_name]
  puts -nonewline [read $report]
  close $report
}

# cells without taps and fill, and the share of SLVT cells
proc report_cells {} {
  set cells 0
  set fast_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr fast_cells
    }
  }
  puts "cells $cells, of them SLVT [format %.1f [expr {100.0 * $fast_cells / $cells}]] %"
}
