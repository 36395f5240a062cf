proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set slice_spefs $::env(FLAT_SLICE_SPEFS)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
if {!$development} {
  lappend inputs $::env(FLAT_TOP_SPEF) {*}$slice_spefs
}
foreach path $inputs {
  if {![file isfile $path]} {
    stop "missing file: $path"
  }
}

# libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, the slice as its netlist in place of its timing view
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design nx_exchange

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nx_slice" *] { get_full_name $cell }]]
if {![llength $slices]} {
  stop "no instance of nx_slice in $::env(FLAT_TOP_NETLIST)"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    stop "$slice is not linked to the netlist in $::env(FLAT_SLICE_NETLIST)"
  }
}

# every cell must have a timing view, except the tap, fill and decap cells, which have none
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
  set name [get_property $cell ref_name]
  if {![string match {TAPCELL*} $name] && ![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
    dict incr missing $name
  }
}
if {[dict size $missing]} {
  stop "cells without a timing view: $missing"
}

# parasitics, one file a level and the slice's for each of its instances
if {!$development} {
  if {[llength $slice_spefs] != [llength $slices]} {
    stop "[llength $slice_spefs] slice parasitics files for [llength $slices] instances ($slices)"
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices spef $slice_spefs {
    read_spef -path $slice $spef
  }
}

# constraints of the mode, on the built trees
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_CORNER) $corner
if {!$development} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$development} {
  set_propagated_clock [all_clocks]

  # the top's output loads were set after its parasitics were read, so they are read again
  read_spef $::env(FLAT_TOP_SPEF)
}

# parasitics of every net with a load
# a driver whose net has no load, such as an unused adder carry, is counted apart and passes
proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

set unannotated 0
set unloaded 0
if {!$development} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set listed {}
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
      dict set listed $section {}
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $section $name
    } else {
      stop "unparsed line in the parasitics annotation report: $line"
    }
  }
  foreach section {unannotated {partially unannotated}} {
    if {![dict exists $counts $section] || [llength [dict get $listed $section]] != [dict get $counts $section]} {
      stop "the parasitics annotation report has no complete list of $section drivers"
    }
  }
  set missing {}
  foreach name [concat [dict get $listed unannotated] [dict get $listed {partially unannotated}]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      stop "driver $name of the annotation report is not in the design"
    }
    if {[has_load $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  set unannotated [llength $missing]
  puts "drivers without parasitics: $unannotated with loads, $unloaded without"
  if {$unannotated} {
    puts [join [lrange $missing 0 19] "\n"]
    stop "unannotated nets: $unannotated loaded nets have no parasitics at $corner"
  }
}
