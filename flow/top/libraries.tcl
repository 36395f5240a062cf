set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}

# slow corner alone up to placement, slow and fast from the clock tree on
if {[info exists ::env(TOP_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(TOP_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}
