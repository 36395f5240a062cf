# outline, fixed at freeze
set width 88.02
set height 176.04

# macro keep-out ring, and bands between and around the macro columns
set halo 1.08
set port_band 12.96
set lanes_band 24.0
set spine_strip 5.4
set fifo_gap 8.64

# spine pins stay on the middle of the east edge, around the record fifo
set spine_pin_span 80.0

# hold buffers kept free at every macro input
set hold_buffers_per_input 5
set hold_buffer_area 0.0729
set hold_strip_density 50
