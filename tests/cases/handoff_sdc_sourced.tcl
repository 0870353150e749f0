# Copies the hand-off constraints with the sign-off budget procs sourced after the clocks, so the hand-off check must fail
# although every budget is unchanged.

set channel [open $::env(HANDOFF)]
set text [read $channel]
close $channel
set broken $::env(BROKEN)
set channel [open $broken w]
puts -nonewline $channel [regsub {(set_propagated_clock \[get_clocks \{pclk\}\]\n)} $text "\\1source /opt/signoff/sdc.tcl\n"]
close $channel
puts "handoff test: $broken sources the budget procs"

set ::env(HANDOFF) $broken
source [file normalize flow/check_handoff_sdc.tcl]
