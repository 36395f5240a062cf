# layout commands that only this layout program has, under the names that the flow scripts use

# clock tree with a skew bound, and a slew bound where one is given; without the skew bound the tree
# builder spends skew on timing
proc bounded_clock_tree {skew slew args} {
  if {$slew ne ""} {
    lappend args -max_slew $slew
  }
  clock_tree_synthesis -max_skew $skew {*}$args
}

# hold repair that touches only the endpoints that miss
proc repair_missed_hold {margin args} {
  repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}

# extraction rules for the estimates on global routes
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# opens, shorts and dangling wires left after routing
proc wiring_faults {} {
  return [check_wiring]
}

# the router's own rule check of the routed database, without routing, into a report file
proc router_rule_check {report} {
  detailed_route -check_only -output_drc $report
}

# repair that also buffers ports held by case analysis, such as scan_en
proc repair_design_with_held_ports {args} {
  repair_design -case_ports {*}$args
}
