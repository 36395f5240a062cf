source flow/slice/libraries.tcl
set out $::env(SLICE_STAGE_DIR)

source flow/slice/settings.tcl

read_db $::env(SLICE_FLOORPLAN)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops: same pins and polarity, plus SE and SI; clock gates stay as they are
set scan_enable [$block findNet scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
}
puts "scan flops: [llength $scan_flops]"

# clock gates must be held open while the chains shift
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr clock_gates
  }
}
puts "clock gates: $clock_gates"

# first placement, for the chain order, and the pins again beside the cells they serve
global_placement -density $placement_density -skip_io
source flow/slice/pins.tcl

# two chains, east and west of the median x; each runs north from the scan pins at the south end of the
# spine edge through every other band of flops and comes back through the bands between, so both of its
# ends lie near the pins
set dbu [$block getDefUnits]
set band [expr {round(8.64 * $dbu)}]
set by_x {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  lappend by_x [list $inst $x $y]
}
set by_x [lsort -integer -index 1 $by_x]
set half [expr {[llength $by_x] / 2}]
set chains [list [lrange $by_x $half end] [lrange $by_x 0 [expr {$half - 1}]]]

for {set chain 0} {$chain < 2} {incr chain} {
  set rows [dict create]
  foreach member [lindex $chains $chain] {
    dict lappend rows [expr {[lindex $member 2] / $band}] $member
  }
  set keys [lsort -integer [dict keys $rows]]
  if {[llength $keys] % 2} {
    dict lappend rows [lindex $keys end-1] {*}[dict get $rows [lindex $keys end]]
    set keys [lrange $keys 0 end-1]
  }
  set outward {}
  set inward {}
  foreach {going returning} $keys {
    lappend outward $going
    set inward [linsert $inward 0 $returning]
  }

  set order {}
  set westward 1
  foreach key [concat $outward $inward] {
    set row [lsort -integer -index 1 [expr {$westward ? "-decreasing" : "-increasing"}] [dict get $rows $key]]
    foreach member $row {
      lappend order [lindex $member 0]
    }
    set westward [expr {!$westward}]
  }

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the buffer that tied the output low now repeats the last flop, sized for the long wire in the parent
  # and kept from repair, which sees only the slice's small load
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
      [$repeater findITerm A] connect $previous
      $repeater swapMaster [$db findMaster BUFx12f_ASAP7_75t_R]
      $repeater setDoNotTouch 1
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# every input that switches meets a buffer first, as sign-off asks; clu_credit and reg_valid went straight
# into gates
buffer_ports -inputs

# scan_en reaches every scan flop and clock gate; the fanout limit makes repair build its buffer tree
set_max_fanout 32 [current_design]

# timing-driven placement and repair
global_placement -timing_driven -density $placement_density -skip_io
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# repair aims at 90 ps everywhere, the room that the bank arbitration loop and the register read path keep for the ECO
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

# legal placement and joined grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose]} {
  error "constraints leave ports or endpoints open"
}

source flow/slice/report.tcl

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
