source flow/slice/place.tcl
source flow/c0/spares.tcl

# spares by the bank arbiters, the dispatcher and the slice registers: two NAND2, two NOR2, an inverter, an
# AOI21, an OAI21, an AO22 (with the inverter, a multiplexer), a buffer and two scan flops in each group
set slice_spares {nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 1 aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1 mux AO22x1_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 2}
add_spares {arbiter {u_bank_arbiter.*} dispatcher {u_dispatcher.*} registers {u_registers.*}} $slice_spares \
  {{scan_in[0]} {scan_in[1]}}

check_placement -verbose
estimate_parasitics -placement
source flow/slice/report.tcl
source flow/c0/gate_report.tcl

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
