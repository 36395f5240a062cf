source flow/top/libraries.tcl
set out $::env(TOP_STAGE_DIR)

read_db $out/grid.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops: same size, pins and polarity, plus SE and SI
set scan_enable [$block findNet scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
}
global_connect
puts "scan flops: [llength $scan_flops]"

# domains, and the synchronizer stages that sample a reset port
set domains [dict create clk {} aclk {}]
set first_stages {}
foreach flop $scan_flops {
  set clock [clock_source [$flop findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "flop [$flop getName] is clocked from '$clock', not clk or aclk"
  }
  dict lappend domains $clock $flop
  foreach bterm [[[$flop findITerm D] getNet] getBTerms] {
    if {[$bterm getName] in {rst_n aresetn}} {
      lappend first_stages $flop
    }
  }
}
puts "synchronizer first stages: [lmap flop $first_stages { $flop getName }]"

# first placement, for the chain order only
global_placement -density 0.6

# each chain runs north from the scan pins on the south edge through every other band of rows and
# comes back through the bands between, so that both of its ends lie near the pins
proc chain_order {members band} {
  set rows [dict create]
  foreach inst $members {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $inst $x]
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
  set eastward 1
  foreach key [concat $outward $inward] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer -index 1 $direction [dict get $rows $key]] {
      lappend order [lindex $member 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# clk flops in three chains side by side, split by x; aclk flops in one
set band [expr {round(8.64 * [$block getDefUnits])}]
set by_x [lsort -integer -index 1 [lmap flop [dict get $domains clk] { list $flop [lindex [$flop getLocation] 0] }]]
set count [llength $by_x]
set chains {}
for {set part 0} {$part < 3} {incr part} {
  set first [expr {$part * $count / 3}]
  set last [expr {($part + 1) * $count / 3 - 1}]
  lappend chains [expr {16 + $part}] [lmap member [lrange $by_x $first $last] { lindex $member 0 }]
}
lappend chains 19 [dict get $domains aclk]

set report [open $out/scan_chains.txt w]
foreach {port members} $chains {
  set order [chain_order $members $band]

  # a chain must not end on a synchronizer's first stage, whose output is not yet settled
  if {[lindex $order end] in $first_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set previous [$block findNet "scan_in\[$port\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the buffer that tied the output low now drives it from the last flop
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set repeaters 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      [[$iterm getInst] findITerm A] connect $previous
      incr repeaters
    }
  }
  if {$repeaters != 1} {
    error "scan_out\[$port\] has $repeaters drivers, not one buffer"
  }

  # every scan flop passes its scan input out inverted on QN
  set length [llength $order]
  set parity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  set clock [expr {$port == 19 ? "aclk" : "clk"}]
  puts $report "chain $port $clock $length $parity [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "scan chain $port ($clock): $length flops, $parity"
}
close $report

write_db $out/scan.odb
write_verilog $out/scan.v
