# Copies the hand-off constraints with the late budget of one issue address bit moved from 530 ps to 550 ps,
# so the hand-off check must fail on that port's setup slack.

set channel [open $::env(HANDOFF)]
set text [read $channel]
close $channel
set pattern {set_input_delay 530\.0000( -clock \[get_clocks \{clk\}\] -max [^\n]*\[get_ports \{is0_addr\[5\]\}\])}
if {![regsub $pattern $text {set_input_delay 550.0000\1} text]} {
    puts "handoff test: FAIL no late budget of 530 ps on is0_addr\[5\] to change"
    exit 2
}
set broken $::env(BROKEN)
set channel [open $broken w]
puts -nonewline $channel $text
close $channel
puts "handoff test: $broken gives is0_addr\[5\] 550 ps"

set ::env(HANDOFF) $broken
source [file normalize flow/check_handoff_sdc.tcl]
