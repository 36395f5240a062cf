add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that are also the block's supply pins
define_pdn_grid -name core -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# the rows between the bucket banks' halo and the east edge met a strap only at their east end, and dropped
# 1.06% on VDD at SS (run r12), so one more pair runs half a pitch before the last
set east_offset [expr {$strap_offset + (floor(($width - $strap_offset) / $strap_pitch) - 0.5) * $strap_pitch}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $east_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# straps cross the macros and drop onto their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
