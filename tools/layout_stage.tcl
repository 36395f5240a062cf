source tools/layout_commands.tcl
if {$::env(LAYOUT_STAGE_CHECKS) ne ""} {
  check_run $::env(LAYOUT_STAGE_CHECKS)
}
source $::env(LAYOUT_STAGE_SCRIPT)
