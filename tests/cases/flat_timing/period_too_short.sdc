source constraints/nx_exchange.sdc

# a core clock of 200 ps, far shorter than the paths of the exchange need
create_clock -name clk -period 200 -waveform {0 100} [get_ports clk]
