set top $::env(EQ_TOP)
set out $::env(EQ_OUT)
set_thread_count $::env(EQ_THREADS)

foreach lib $::env(EQ_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(EQ_DONT_USE)

# registers stay by name and polarity, so that the proof pairs them with the reference's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the macro models are built from registers, so that the proof sees their contents behind the gated clocks;
# a list bank holds 16,384 bits
set_memory_limit 16384

foreach box $::env(EQ_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top $::env(EQ_FILES)

synthesize -effort low -stages $out/stages

report_results
write_netlist $out/$top.v
