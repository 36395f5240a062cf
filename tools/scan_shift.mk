# scan shift: four states from time 0, with the kit models' specify blocks dropped, so no path delay
# or timing check acts; the netlists carry no timescale of their own
SCAN_SHIFT_SIM = timeout 600 poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --top $(1) $(2)
