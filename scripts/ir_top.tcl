package require json

set out $::env(IR_OUT)
file delete $out/ir_top.txt
set supply_v $::env(IR_SUPPLY_V)
set nets {VDD VSS}

proc fail {message} {
  puts "ir_top: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# layout
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# these are the sign-off's resistances (ohms a square, and ohms a cut), which override the kit's
# technology LEF, so the result is comparable with the sign-off's run of the top
set resistance {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2
}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# slice power and current maps
set report [json::json2dict [join [read_lines $::env(IR_SLICE_REPORT)] "\n"]]
set slice_w [expr {[dict get $report figures power_mw] / 1000.0}]
foreach name $nets {
  set map($name) {}
  foreach line [lrange [read_lines $::env(IR_SLICE_IR)/$name.current.csv] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      if {$line eq ""} continue
      fail "unparsed line in $name.current.csv: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[lsort [list $layer0 $layer1]] ne {M4 M5}} continue
    lappend map($name) $x0 $y0 $current
  }
  if {$map($name) eq ""} { fail "no via from M5 down in $name.current.csv" }
}

# top cell power
set top_power [dict create]
set lines [read_lines $::env(IR_TOP_POWER)]
if {[lindex [split [lindex $lines 0] "\t"] end] ne "total_w"} { fail "$::env(IR_TOP_POWER) has no total_w column" }
foreach line [lrange $lines 1 end] {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  dict set top_power [lindex $fields 0] [lindex $fields end]
}

# feed points: vias from M6 onto M5 inside each slice
proc via_layers {box} {
  if {[set via [$box getTechVia]] ne "NULL"} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set via [$box getBlockVia]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nx_slice"} { lappend slices $inst }
}
if {$slices eq ""} { fail "no nx_slice in the layout" }

foreach name $nets {
  set vias($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [via_layers $box] ne {M5 M6}} continue
      lappend vias($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# the current of each via from M5 down splits between the two feed points beside it on its strap,
# in inverse proportion to the distance, as on a strap held at both ends; past the last point it all
# goes to that point
proc feed_shares {points map} {
  set straps [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend straps $x $y
  }
  set total 0.0
  set share [dict create]
  foreach point $points { dict set share $point 0.0 }
  foreach {x y current} $map {
    set strap ""
    foreach strap_x [dict keys $straps] {
      if {abs($strap_x - $x) < 0.1} { set strap $strap_x }
    }
    if {$strap eq ""} { fail "via at $x $y lies on no strap with a feed point" }
    set ys [lsort -real [dict get $straps $strap]]
    set total [expr {$total + $current}]
    if {$y <= [lindex $ys 0]} {
      dict set share [list $strap [lindex $ys 0]] [expr {[dict get $share [list $strap [lindex $ys 0]]] + $current}]
      continue
    }
    if {$y >= [lindex $ys end]} {
      dict set share [list $strap [lindex $ys end]] [expr {[dict get $share [list $strap [lindex $ys end]]] + $current}]
      continue
    }
    for {set i 1} {$i < [llength $ys]} {incr i} {
      set above [lindex $ys $i]
      if {$y <= $above} break
    }
    set below [lindex $ys [expr {$i - 1}]]
    set upper [expr {$current * ($y - $below) / ($above - $below)}]
    dict set share [list $strap $above] [expr {[dict get $share [list $strap $above]] + $upper}]
    dict set share [list $strap $below] [expr {[dict get $share [list $strap $below]] + $current - $upper}]
  }
  dict for {point current} $share {
    dict set share $point [expr {$current / $total}]
  }
  return $share
}

# stand-in blocks, one supply pin each on the via's M5 footprint
set dbu [$block getDefUnits]
lassign [lrange $vias(VDD) 0 3] x0 y0 x1 y1
set width [expr {double($x1 - $x0) / $dbu}]
set height [expr {double($y1 - $y0) / $dbu}]
file mkdir $out
set lef [open $out/ir_feed.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach name $nets use {POWER GROUND} {
  puts $lef "MACRO ir_feed_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $width $height ;\n    END\n  END $name\nEND ir_feed_$name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/ir_feed.lef

# slices out, stand-ins in
set feeds [open $out/feeds.tsv w]
puts $feeds "instance\tslice\tnet\tslice_x\tslice_y\tx\ty\tshare"
set power [dict create]
set stand_in [dict create]
foreach slice $slices {
  set slice_name [$slice getName]
  set box [$slice getBBox]
  set orient [$slice getOrient]
  if {$orient ni {R0 MY}} { fail "$slice_name is placed $orient" }
  foreach name $nets {
    set net [$block findNet $name]
    set master [[ord::get_db] findMaster ir_feed_$name]
    set points {}
    set placed {}
    foreach {x0 y0 x1 y1} $vias($name) {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set local_x [expr {$orient eq "R0" ? $x - [$box xMin] : [$box xMax] - $x}]
      set point [list [format %.3f [expr {double($local_x) / $dbu}]] [format %.3f [expr {double($y - [$box yMin]) / $dbu}]]]
      lappend points $point
      lappend placed $point $x0 $y0 $x $y
    }
    if {$points eq ""} { fail "no $name feed point in $slice_name" }
    set share [feed_shares $points $map($name)]
    set index 0
    foreach {point x0 y0 x y} $placed {
      set inst [odb::dbInst_create $block $master ir_feed_${slice_name}_${name}_$index]
      $inst setLocation $x0 $y0
      $inst setPlacementStatus FIRM
      [$inst findITerm $name] connect $net
      dict set power $inst [expr {$slice_w * [dict get $share $point]}]
      dict set stand_in [$inst getName] "$slice_name ([join $point {, }])"
      puts $feeds [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.5f" [$inst getName] $slice_name $name {*}$point \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $share $point]]
      incr index
    }
  }
  odb::dbInst_destroy $slice
}
close $feeds

# supplies and power
# the solver feeds a net at all of its pins, and the top's pins also have shapes on M1, M2 and M6 at
# its edges; every pin shape becomes a plain wire and one new pin holds the M7 shapes, so that the net
# is fed on M7 alone, as in the sign-off
foreach name $nets {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$layer getName] eq "M7"} { lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {$sources eq ""} { fail "$name has no pin on M7" }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach source $sources {
    odb::dbBox_create $pin {*}$source
  }
  $pin setPlacementStatus FIRM
  puts "$name fed at [llength $sources] pin shapes on M7"
}
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
set unpowered 0
foreach inst [$block getInsts] {
  if {[dict exists $power $inst]} {
    psm::set_inst_power $inst $scene [dict get $power $inst]
    continue
  }
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_power $inst_name]} {
    psm::set_inst_power $inst $scene [dict get $top_power $inst_name]
  } else {
    psm::set_inst_power $inst $scene 0.0
    incr unpowered
  }
}
puts "instances without a power figure, taken as 0 W: $unpowered"

# analysis
set result [open $out/ir_top.txt w]
foreach name $nets {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
  set worst ""
  foreach line [lrange [read_lines $out/$name.voltage.csv] 1 end] {
    if {$line eq ""} continue
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr {$name eq "VDD" ? $supply_v - $volts : $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $inst_name $x $y] }
  }
  if {$worst eq ""} { fail "no voltage in $name.voltage.csv" }
  lassign $worst drop inst_name x y
  set line [format "%s drop_mv %.3f pct %.3f at %s %s %s" $name [expr {$drop * 1000}] \
    [expr {100 * $drop / $supply_v}] $x $y $inst_name]
  puts $line
  puts $result $line
  if {[dict exists $stand_in $inst_name]} {
    puts "worst $name point lies on [dict get $stand_in $inst_name] in the slice's coordinates"
  }
}
close $result
