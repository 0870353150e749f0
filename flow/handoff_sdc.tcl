# mou hand-off constraints

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set final $::env(FINAL_DIR)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
file mkdir [file dirname $handoff]

# Read the routed layout at both sign-off corners, with its parasitics ahead of the constraints
# so that the port budgets count from the routed tree
read_db $final/mou.odb
source $flow_dir/corners.tcl
read_spef $final/mou.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Record the slack of every port under the source constraints
set channel [open $::env(SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
puts [format "handoff: %s source constraints, worst setup %.1f ps, worst hold %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the constraints as the timer holds them, every delay a number
set written $handoff.written
write_sdc -digits 4 $written
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
file delete $written

# Replace the writer's stamp and library list with a title, and drop the library that it names for the
# port driver, which exists at one corner only
set kept {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    lappend kept $line
}
set references {}
foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}} [join $kept "\n"]] {
    if {$pin ni $references} { lappend references $pin }
}
set channel [open $handoff w]
puts $channel "# mou hand-off constraints, $mode mode"
puts $channel "# Times in ps, loads in fF. Port budgets count from the clock arrival at the reference pin,"
puts $channel "# which the source constraints chose near the mean arrival of the routed tree."
puts $channel [join $kept "\n"]
close $channel
puts "handoff: written $handoff, [llength $kept] lines, reference pins [join $references {, }]"
