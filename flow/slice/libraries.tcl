set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SLICE_LAYOUT_DONT_USE)
