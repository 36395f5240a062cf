read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and slice outlines only, so the strip reads at a small size; a routed layout shows its signal
# wires on M6 and M7 too, which cross the slices, without the grid
set wires [info exists ::env(PICTURE_WIRES)]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {!$wires || [$layer getName] ni {M6 M7}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
if {$wires} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
