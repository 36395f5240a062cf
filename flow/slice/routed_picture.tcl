read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros and the wires on M2 to M4; fill, M1, the cut layers and the M5 straps and trace wires would hide them
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" || [$layer getName] in {M1 M5 M6 M7 M8 M9 Pad}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 400 {*}$options -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
