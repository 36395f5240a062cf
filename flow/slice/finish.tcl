source flow/slice/libraries.tcl
set out $::env(SLICE_STAGE_DIR)

source flow/slice/settings.tcl

read_db $::env(SLICE_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# layout and netlist go out before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/final.v

# the kit has one set of extraction rules, so the three corners share one extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $out/final_$corner.spef
}

# timing at both corners from the written parasitics
read_spef -corner slow $out/final_slow.spef
read_spef -corner fast $out/final_fast.spef
source flow/slice/report.tcl
