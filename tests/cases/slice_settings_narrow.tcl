source flow/slice/settings.tcl

# a slice outline cut to 70 um, which the area rule and the lane columns cannot take
set width 70.2
set height 140.4
