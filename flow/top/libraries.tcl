set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
