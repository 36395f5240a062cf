# paths into the clock gates' enables, as a group of their own
set gate_cells {}
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_cells $cell
  }
}
set gate_enables [get_pins -of_objects $gate_cells -filter "name == ENA"]
group_path -name clock_gates -to $gate_enables
puts "slack of the clock gate enables: [slack_of $gate_enables max] ps over [llength $gate_cells] gates"
report_checks -path_group clock_gates -path_delay max -group_path_count 10 -format end
report_checks -path_group clock_gates -path_delay max
