source flow/top/libraries.tcl
source flow/top/settings.tcl
set out $::env(TOP_STAGE_DIR)

read_db $out/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip geometry
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set slice_bottom $die_height
set slice_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set slice_bottom [expr {min($slice_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  set slice_top [expr {max($slice_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}

# core grid
# M5 straps serve the channels, the spine and the edge strips and stop at the slices, whose own
# M5 straps take that layer; M6 and M7 run over everything and M7 carries the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset

# one M6 pair sits in each edge strip, so the port buffers there are fed from above, and the pairs
# between them keep about 5.5 um apart over the slices; at 11 um the M6 runs between the M7 straps
# took nine tenths of the drop into the slices
set m6_width 0.288
set m6_spacing 0.384
set south_middle [expr {$slice_bottom / 2}]
set north_middle [expr {($slice_top + $die_height) / 2}]
set m6_count [expr {round(($north_middle - $south_middle) / 5.5)}]
set m6_pitch [expr {round(($north_middle - $south_middle) / $m6_count / 0.064) * 0.064}]

# the pair nearest the slices' mid-height is centred on it, so that the middle of each slice's M5 pins,
# where sign-off draws the slice's whole current, lies as far from a VDD strap as from a VSS strap;
# the offset is the centre of the first strap, which is VSS
set slice_middle [expr {($slice_bottom + $slice_top) / 2}]
set middle_pair [expr {round(($slice_middle - $south_middle) / $m6_pitch)}]
set m6_offset [expr {round(($slice_middle - $middle_pair * $m6_pitch - ($m6_width + $m6_spacing) / 2) * 1000) / 1000.0}]
set pair_height [expr {2 * $m6_width + $m6_spacing}]
set first_bottom [expr {$m6_offset - $m6_width / 2}]
set last_bottom [expr {$first_bottom + $m6_count * $m6_pitch}]
if {$first_bottom < 0 || $first_bottom + $pair_height > $slice_bottom
    || $last_bottom < $slice_top || $last_bottom + $pair_height > $die_height} {
  error "M6 pairs from $m6_offset um miss the edge strips"
}
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default via array between M6 and M7 puts cuts 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# slices
define_pdn_grid -name slices -macro -cells nx_slice -voltage_domains CORE -halo {1.0 0.27 1.0 0.27}
add_pdn_connect -grid slices -layers {M5 M6}

pdngen
puts [format "M6 pairs %.3f um apart from %.3f um" $m6_pitch $m6_offset]
write_db $out/grid.odb
