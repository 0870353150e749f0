# mou hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set work $views/check
file mkdir $views $work
set view $::env(VIEW)

# Write the abstract in a session without timing
if {$view eq "lef"} {
    read_db $final/mou.odb
    write_abstract_lef -bloat_occupied_layers $views/mou.lef
    puts "views: written $views/mou.lef"
    exit 0
}

# Take only the three corners of the kit
if {$view ni {SS TT FF}} {
    puts "views: FAIL VIEW is $view, not lef, SS, TT or FF"
    exit 1
}

# Drop the port drivers from the mode's constraints. The model would otherwise count the
# clock port's driving cell into every arc, and a top that adds its own driver counts it twice.
set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
set kept [lsearch -all -inline -not -regexp [split $constraints "\n"] {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    puts "views: FAIL set_driving_cell is still in the constraints for the model"
    exit 1
}
set model_sdc $work/model_[file rootname [file tail $::env(SDC)]]_$view.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel

# Load this corner alone, since a second corner in the session leaks its clock-to-output into the model
set timing_corners [list $view $view]
read_db $final/mou.odb
source $flow_dir/corners.tcl
read_spef $final/mou.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the model and check that it names the block
set library $views/mou_$view.lib
write_timing_model -library_name mou_$view -cell_name mou -corner $view $library
set channel [open $library]
set text [read $channel]
close $channel
if {![regexp {cell\s*\(\s*"?mou"?\s*\)} $text]} {
    puts "views: FAIL $library holds no cell mou"
    exit 1
}
puts [format "views: written %s, %d pins, worst setup slack %.1f ps, worst hold slack %.1f ps" $library \
    [regexp -all {\n\s*pin\s*\(} $text] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
