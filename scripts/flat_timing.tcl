source scripts/flat_design.tcl

# path groups across the slice boundary and at the ports
proc slice_pins {patterns} {
  set pins {}
  foreach slice $::slices {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $slice/$pattern]
    }
  }
  return $pins
}

set groups [dict create \
  overall {} \
  slice_link [list -through [slice_pins {rec_valid rec_data[*] rec_credit bar_done}]] \
  register_bus [list -through [slice_pins {reg_*}]] \
  slice_reset [list -through [slice_pins {rst_n}]] \
  cluster_ports_in [list -from [get_ports {clu_credit[*]}]] \
  cluster_ports_out [list -to [get_ports {clu_valid[*] clu_data[*]}]] \
  step_done [list -to [get_ports {step_done step_skipped}]] \
  clk_to_aclk [list -from [all_registers -clock_pins -clock clk] -to [all_registers -data_pins -clock aclk]] \
  aclk_to_clk [list -from [all_registers -clock_pins -clock aclk] -to [all_registers -data_pins -clock clk]]]

# worst path of a search, as slack, start and end
proc worst {arguments delay} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set lines [list "flat timing, mode $mode, corner $corner"]
if {$development} {
  lappend lines "development run on netlists without parasitics, with ideal clocks"
} else {
  lappend lines "unannotated nets: $unannotated (drivers without load: $unloaded)"
}
lappend lines [format "%-18s %10s %10s  %s" group setup_ps hold_ps "worst setup path"]

# worst paths of every group in full, beside the report
set paths [open [file rootname $::env(FLAT_REPORT)]_paths.txt w]

set failures {}
dict for {name arguments} $groups {
  set setup [worst $arguments max]
  set hold [worst $arguments min]
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $paths "group $name, [dict get {max setup min hold} $delay]\n$text"
  }
  if {![llength $setup] || ![llength $hold]} {
    lappend lines [format "%-18s %10s %10s" $name none none]
    lappend failures "group $name matches no path in mode $mode"
    continue
  }
  lassign $setup setup_slack setup_start setup_end
  lassign $hold hold_slack hold_start hold_end
  lappend lines [format "%-18s %10.1f %10.1f  %s -> %s" $name $setup_slack $hold_slack $setup_start $setup_end]
  if {$setup_slack < 0} {
    lappend failures "setup slack [format %.1f $setup_slack] ps in group $name, $mode at $corner ($setup_start to $setup_end)"
  }
  if {$hold_slack < 0} {
    lappend failures "hold slack [format %.1f $hold_slack] ps in group $name, $mode at $corner ($hold_start to $hold_end)"
  }
}

close $paths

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
