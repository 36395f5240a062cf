# gaps between the clk registers' mean arrival and the aclk registers', slow and fast
proc aclk_gaps {} {
  lmap scene {slow fast} {
    expr {[lindex [statistics [register_arrivals $scene clk]] 1] - [lindex [statistics [register_arrivals $scene aclk]] 1]}
  }
}

proc widest {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

# one more delay cell at the aclk port, ahead of those already there
proc delay_aclk {} {
  set pin [[ord::get_db_block] findBTerm aclk]
  set box [$pin getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]]
  insert_buffer -net [[$pin getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
    -buffer_name aclk_delay -net_name aclk_delay
}

# the delay cells from the aclk port on, in their order
proc aclk_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm aclk] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match aclk_delay* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}
