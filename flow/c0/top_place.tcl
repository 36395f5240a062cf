source flow/top/place.tcl
source flow/c0/spares.tcl

# spares along the spine: by the producer ports of each edge, by the register block (its read data, and its
# access sequence with the skipped-step count), by the barrier and the allocator, and by the slices' link
# ends on each side; each group has two NAND2, two NOR2, an inverter, an AOI21, an OAI21, an AO22 (with the
# inverter, a multiplexer), a buffer, an XOR2 and a scan flop
set top_spares {nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 1 aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1 mux AO22x1_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1 xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1}
# the instance names keep the netlist's backslash before each bracket, which the patterns match
set spare_groups {
  producers_north {{g_port\\\[[0-3]\\\]*}}
  producers_south {{g_port\\\[[4-7]\\\]*}}
  registers_a {u_registers.response_data*}
  registers_b {u_registers.armed* u_registers.core_busy* u_registers.acknowledge* u_registers.reg_valid*
    u_registers.skipped_count*}
  barrier {u_barrier.*}
  allocator {{u_allocator.g_link\\\[*\\\].u_arbiter.*}}
  links_west {{u_crossbar.g_link\\\[[0-3]\\\]*} {u_allocator.g_link\\\[[0-3]\\\].u_credit.*}}
  links_east {{u_crossbar.g_link\\\[[4-7]\\\]*} {u_allocator.g_link\\\[[4-7]\\\].u_credit.*}}
}
add_spares $spare_groups $top_spares {{scan_in[16] scan_in[17] scan_in[18]}}

check_placement -verbose
report_cells
report_design_area

write_db $out/placed.odb
write_def $out/placed.def
