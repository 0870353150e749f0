# Worst setup paths by group

set macro_cells [get_cells -filter [join [lmap macro $macro_masters { format "ref_name == %s" $macro }] " || "] *]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set path_groups [list \
    "issue ports to hit flops" [list -from [get_ports {is0_* is1_*}]] \
    "hit flops to tr_trap"     [list -to [get_ports tr_trap*]] \
    "cm_ ports to flags"       [list -from [get_ports cm_*]] \
    "into the macros"          [list -to $macro_inputs] \
    "out of the macros"        [list -through $macro_outputs] \
    "all"                      {}]

set report $reports/place_paths.rpt
file delete -force $report
foreach {label selection} $path_groups {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
    if {![llength $paths]} {
        puts [format "paths: %-26s none" $label]
        continue
    }
    set path [lindex $paths 0]
    puts [format "paths: %-26s slack %8.1f ps  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
    set channel [open $report a]
    puts $channel "### $label"
    close $channel
    report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} {*}$selection >> $report
}
