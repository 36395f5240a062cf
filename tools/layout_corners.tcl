source tools/layout_commands.tcl
check_run -allow $::env(LAYOUT_STAGE_ALLOW) $::env(LAYOUT_STAGE_CHECKS)
source $::env(LAYOUT_STAGE_SCRIPT)
