source $::env(HANDOFF_LIBRARIES)
read_db $::env(HANDOFF_ROUTED)

# the slice's constraints choose their mode by this variable, the top's by file
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# the budgets' reference pins are resolved here, so the written file needs no further script to be read; its
# numbers are in the kit's units, which it states for a reader with other libraries
set written $::env(HANDOFF_OUT).written
write_sdc $written
set source [open $written]
set text [read $source]
close $source
set sink [open $::env(HANDOFF_OUT) w]
puts $sink "set_units -time ps -capacitance fF"
puts -nonewline $sink $text
close $sink
file delete $written
