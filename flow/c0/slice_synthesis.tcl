# clock gate for the enabled register banks; sets under eight bits keep their multiplexers, because gates on the
# smaller sets took 20 um2 more of the routed slice and with it past 46 % of its outline
set clock_gate ICGx1_ASAP7_75t_R
set least_bits 8

# the higher effort took 12 um2 off the netlist and 18 um2 off the routed slice, which stood at 45.9 % of its
# outline against the 46 % limit
set effort high

# the bank arbitration loop keeps its multiplexers, because a gate's clock arrives a gate delay ahead of
# its registers and would take the loop's slack; the credit counters beside the arbiter stay with it
set ungated {
  g_lane*.u_lane.active
  g_lane*.u_lane.next_valid
  g_lane*.u_lane.final_word
  g_lane*.u_lane.current_row
  g_lane*.u_lane.current_bank
  g_lane*.u_lane.entries_left
  u_bank_arbiter
  g_credit*.u_credit
}
