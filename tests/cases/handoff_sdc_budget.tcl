# Copies the hand-off constraints with the late budget of one issue address bit moved 20 ps later
# (530 to 550 ps in the base, 475 to 495 ps in the speed grade), so the hand-off check must fail on that
# port's setup slack.

set channel [open $::env(HANDOFF)]
set text [read $channel]
close $channel
set pattern {set_input_delay ([0-9.]+)( -clock \[get_clocks \{clk\}\] -max [^\n]*\[get_ports \{is0_addr\[5\]\}\])}
if {![regexp $pattern $text match budget rest]} {
    puts "handoff test: FAIL no late budget on is0_addr\[5\] to change"
    exit 2
}
set moved [format %.4f [expr {$budget + 20.0}]]
set text [string map [list $match "set_input_delay $moved$rest"] $text]
set broken $::env(BROKEN)
set channel [open $broken w]
puts -nonewline $channel $text
close $channel
puts "handoff test: $broken gives is0_addr\[5\] $moved ps in place of $budget"

set ::env(HANDOFF) $broken
source [file normalize flow/check_handoff_sdc.tcl]
