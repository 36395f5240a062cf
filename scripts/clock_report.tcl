source scripts/flat_design.tcl
set_propagated_clock [all_clocks]

# clock arrival of each register, midway between early and late
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals [get_full_name $cell] [list [lindex $clocks 0] [expr {($early + $late) / 2.0}]]
}

# registers at the start or the end of the paths through some pins
proc registers_on {arguments side} {
  set found {}
  set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 1e30]
  foreach end $ends {
    if {$side eq "start"} {
      set pin [get_property $end startpoint]
    } else {
      set pin [get_property $end endpoint]
    }
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  dict keys $found
}

set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin name]
    if {$name in {clk scan_en}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

# registers on port paths of each level
set slice_pattern "^([join $slices |])/"
set inside [concat [registers_on [list -through $slice_inputs] end] [registers_on [list -through $slice_outputs] start]]
set outside [concat [registers_on [list -from [all_inputs -no_clocks]] end] [registers_on [list -to [all_outputs]] start] \
  [registers_on [list -through $slice_inputs] start] [registers_on [list -through $slice_outputs] end]]

set sets {}
foreach {level names} [list slice $inside top $outside] {
  foreach name [lsort -unique $names] {
    if {![dict exists $arrivals $name]} continue
    set in_slice [regexp $slice_pattern $name -> slice]
    if {($level eq "slice") != $in_slice} continue
    lassign [dict get $arrivals $name] clock time
    dict lappend sets "$level $clock" $time
    dict lappend sets "both $clock" $time
    if {$in_slice} {
      dict lappend sets "$slice $clock" $time
    }
  }
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}
proc window {times center} {
  tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $center)} }]
}

# bounds: port registers within 30 ps of their mean arrival and a mean insertion of at most 400 ps at SS
# the chip may skew the aclk port 5 ps against clk, so the aclk registers get 5 ps less of the window
set window_limit 30.0
set insertion_limit 400.0
set port_skew 5.0

foreach key {{slice clk} {top clk} {top aclk}} {
  if {![dict exists $sets $key]} {
    stop "no registers on port paths for [lindex $key 0] [lindex $key 1] in mode $mode"
  }
}

set failures {}

set lines [list "clock arrival at the registers on port paths, mode $mode, corner $corner"]
if {$development} {
  lappend lines "development run on netlists without parasitics"
}
lappend lines [format "%-9s %-5s %9s %8s %8s %8s %8s %8s" level clock registers mean_ps min_ps max_ps window_ps bound_ps]
foreach key [concat {{slice clk}} [lmap slice $slices { list $slice clk }] {{top clk} {top aclk} {both clk}}] {
  lassign $key level clock
  set times [dict get $sets $key]
  set center [mean $times]
  set reference "their mean"
  set bound $window_limit

  # aclk registers are held to the mean of the spine's clk registers
  if {$key eq {top aclk}} {
    set center [mean [dict get $sets {top clk}]]
    set reference "the mean of the top's clk registers"
    set bound [expr {$window_limit - $port_skew}]
  }
  set spread [window $times $center]

  # single slices are shown for balance and judged with the slice level
  set judged [expr {$level ni $slices}]
  lappend lines [format "%-9s %-5s %9d %8.1f %8.1f %8.1f %8.1f %8s" $level $clock [llength $times] [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread [expr {$judged ? $bound : ""}]]
  if {!$judged} continue
  if {$spread > $bound} {
    lappend failures "skew: $level $clock registers on port paths lie up to [format %.1f $spread] ps from $reference\
      ([format %.1f $center] ps), against $bound ps at $corner"
  }
  if {$corner eq "SS" && [mean $times] > $insertion_limit} {
    lappend failures "insertion: $level $clock mean arrival [format %.1f [mean $times]] ps, against $insertion_limit ps at SS"
  }
}

set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
