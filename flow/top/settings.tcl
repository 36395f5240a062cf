# M5 grid straps: a VDD and a VSS strap side by side, one pair every pitch from the offset
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.2

# spine pins stay three M5 tracks clear of each strap pair, since the straps run into the die edge
set pin_strap_clearance 3

# clock tree cells, of the lowest threshold as in the slice
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_root BUFx24_ASAP7_75t_SL

# cells that may trim a slice's clock pin, and the edge they must keep there; delay cells gave edges of 80 ps,
# which the slice's tree takes some 20 ps longer to pass
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R}
set trim_slew 35

# cell of the delay chain in front of the spine's tree, as the tree's own
set chain_cell BUFx4_ASAP7_75t_SL
