# mou port budgets at the clock pin

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set final $::env(FINAL_DIR)
set corner $::env(CORNER)

# Time the routed layout at this corner under the hand-off constraints
set timing_corners [list $corner $corner]
read_db $final/mou.odb
source $flow_dir/corners.tcl
read_spef $final/mou.spef
read_sdc $::env(HANDOFF)
sta::worst_slack_cmd max

# Drop the latency-free bounds on the resets, so that both timings check them as setup paths to their
# clock. The model turns such a bound into a setup arc against the clock pin, with the insertion delay
# of the synchronizer's first register taken off, and would read that much more slack than the block.
set reset_ports {rst_n presetn}
set reset_pattern {^set_max_delay -ignore_clock_latency -from \[get_ports \{(\w+)\}\] (\S+)$}
set dropped {}

# Fold the reference pin's arrival into each port delay, so that the budgets stand against the
# clock port alone, as a top sees them through the model. An input counts from the reference pin's
# late arrival for setup and its early one for hold, and an output the other way round.
set channel [open $::env(HANDOFF)]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text " " text
set lines [split $text "\n"]
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set written {}
set folded 0
set arrivals {}
foreach line $lines {
    if {[regexp {^current_design\s} $line]} continue
    if {[regexp $reset_pattern [string trim $line] -> port bound] && $port in $reset_ports} {
        dict set dropped $port $bound
        continue
    }
    if {![regexp $pattern $line -> command direction delay options name ports]} {
        lappend written $line
        continue
    }
    set pin [get_pins [list $name]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals $name [list $early $late]
    set sides [lmap {match side} [regexp -all -inline {\s(-min|-max)(?=\s|$)} " $options"] { set side }]
    if {![llength $sides]} { set sides {-min -max} }
    regsub -all {\s-(min|max)(?=\s|$)} $options {} options
    foreach side $sides {
        if {$direction eq "input"} {
            set shifted [expr {$delay + ($side eq "-max" ? $late : $early)}]
        } else {
            set shifted [expr {$delay - ($side eq "-max" ? $early : $late)}]
        }
        lappend written [format "%s %.4f %s %s %s" $command $shifted $options $side $ports]
        incr folded
    }
}
foreach port $reset_ports {
    if {![dict exists $dropped $port]} {
        puts "budgets: FAIL $corner no latency-free bound from $port in $::env(HANDOFF)"
        exit 1
    }
}
set channel [open $::env(BUDGETS) w]
puts $channel "# mou port budgets at the clock port, $corner"
puts $channel [join $written "\n"]
close $channel

dict for {name times} $arrivals {
    puts [format "budgets: %s reference %s, arrival %.1f ps early, %.1f ps late" $corner $name {*}$times]
}
dict for {port bound} $dropped {
    puts [format "budgets: %s %s timed to its clock, its bound of %.1f ps dropped" $corner $port $bound]
}
puts "budgets: written $::env(BUDGETS), $folded port delays against the clock port"
