read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement density, macros, and the M5 straps and pins
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M5"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 320 {*}$options -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
