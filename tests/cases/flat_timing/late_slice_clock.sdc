source constraints/nx_exchange.sdc

# the clock tree cells of slice 7 are half again as slow as the others, so its registers are clocked late
set_timing_derate -clock -cell_delay -early 1.5 [get_cells u_slice7/*]
set_timing_derate -clock -cell_delay -late 1.5 [get_cells u_slice7/*]
