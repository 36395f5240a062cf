set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}

# slow corner alone, or slow and fast together where hold is repaired or judged
if {[info exists ::env(SLICE_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(SLICE_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(SLICE_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
  }
}
set_dont_use $::env(SLICE_LAYOUT_DONT_USE)
