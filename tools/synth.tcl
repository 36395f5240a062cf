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

read_rtl -top $top -include rtl $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# port budgets count from the mean clock arrival at the registers, so the tree is taken as ideal here
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results
report_cell_usage
write_netlist $out/$top.v
