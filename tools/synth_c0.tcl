set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay by name and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# clock gates on the enables of register banks, none behind a gate of the source, with the cell, the least
# set of bits and the registers left ungated from the revision's settings, which also give the effort
source $::env(SYNTH_SETTINGS)
set_clock_gating -cells $clock_gate -except $ungated -min_bits $least_bits -not_behind_gates

read_rtl -top $top -include rtl $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# port budgets count from the mean clock arrival at the registers, so the tree is taken as ideal here
set_clock_latency 0 [all_clocks]

synthesize -effort $effort -stages $out/stage_netlists

report_results
report_cell_usage
write_netlist $out/$top.v

# the equivalence check reads the gated registers' hints with the stages
write_hints $out/stages
