# outline, fixed at freeze
set width 90.99
set height 181.98

# macro keep-out ring, and bands between and around the macro columns
set halo 1.08
set port_band 12.96
set lanes_band 24.0
set spine_strip 5.4
set fifo_gap 8.64

# east-west wires between the lanes and the dispatcher, the registers and the record fifo pass the inner list
# column between its banks
set inner_channel 10.8

# M5 supply straps, which are also the block's supply pins; the floorplan sets their offset by the bucket banks
set strap_pitch 5.4

# spine pins stay on the middle of the east edge, around the record fifo
set spine_pin_span 80.0

# hold buffers kept free at every macro input
set hold_buffers_per_input 5
set hold_buffer_area 0.0729
set hold_strip_density 50

# placement; at 0.6 the cells at the mouths of the inner channel and along the bucket banks stood 60 to 65 %
# dense, and the router left markers there
set placement_density 0.5

# clock tree and repair; the tree's cells are of the lowest threshold, which took the tree's insertion at
# placement from 334 ps (regular) and 248 ps (low) to 209 ps (run r11), and the tree alone uses them
set tree_skew 20
set tree_slew 50
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_root BUFx24_ASAP7_75t_SL
set bank_clock_cell BUFx12f_ASAP7_75t_SL
set setup_margin 90
set hold_margin 10
set port_driver_size 4

# routing; hold at the fast corner read 2 to 4 ps less after extraction than on global routes, and a margin of
# 15 took the routed slice past 46 %
set route_hold_margin 12
set layer_adjustment 0.25

# M2 also carries the ways into the cells' pins, and most markers the router left were end-of-line rules there
set m2_adjustment 0.4
set largest_route_miss 10
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}
