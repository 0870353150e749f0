# mou hand-off constraints check

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set final $::env(FINAL_DIR)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set failures {}

# Refuse a file that still needs the sign-off budget procs
set channel [open $handoff]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*source\s} $line] || [regexp {(at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built)} $line]} {
        lappend failures "line $number needs the sign-off budget procs: [string trim $line]"
    }
}

# Read the layout as the writer did, but with the hand-off file alone
read_db $final/mou.odb
source $flow_dir/corners.tcl
read_spef $final/mou.spef
read_sdc $handoff
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands $name]]} { lappend failures "the session holds the budget proc $name after the constraints" }
}
puts [format "handoff check: %s hand-off constraints, worst setup %.1f ps, worst hold %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Compare every port with the slacks under the source constraints. An unconstrained side reads INF.
proc finite {value} { regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value }
proc differs {source handed tolerance} {
    if {[finite $source] && [finite $handed]} { return [expr {abs($source - $handed) > $tolerance}] }
    return [expr {$source ne $handed}]
}
set tolerance 0.05
set channel [open $::env(SLACKS)]
set ports 0
set largest 0.0
set mismatches {}
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name setup hold
    incr ports
    set port [get_ports $name]
    set handed_setup [get_property $port slack_max]
    set handed_hold [get_property $port slack_min]
    foreach {source handed side} [list $setup $handed_setup setup $hold $handed_hold hold] {
        if {[differs $source $handed $tolerance]} {
            lappend mismatches "$name $side $source against $handed ps"
        } elseif {[finite $source]} {
            set largest [expr {max($largest, abs($source - $handed))}]
        }
    }
}
close $channel
if {[llength $mismatches]} {
    lappend failures "[llength $mismatches] port slacks differ from the source constraints by more than $tolerance ps,\
        first [join [lrange $mismatches 0 4] {; }]"
}

if {[llength $failures]} {
    foreach failure $failures { puts "handoff check: FAIL $mode $failure" }
    exit 1
}
puts [format "handoff check: %s pass, %d ports, setup and hold slacks within %.3f ps of the source constraints" \
    $mode $ports $largest]
