read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and slice outlines only, so the strip reads at a small size
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_FILE)
