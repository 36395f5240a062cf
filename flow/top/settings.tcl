# M5 grid straps: a VDD and a VSS strap side by side, one pair every pitch from the offset
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.2

# spine pins stay three M5 tracks clear of each strap pair, since the straps run into the die edge
set pin_strap_clearance 3
