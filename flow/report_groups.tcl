# mou path groups

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {slow setup fast hold} $corner]
set reports $::env(GROUPS_DIR)
file mkdir $reports

# Read the layout at one corner, as sign-off times it
set timing_corners [list $corner [dict get {slow SS fast FF} $corner]]
read_db $::env(REPORT_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# Read the parasitics ahead of the constraints, so that the port budgets count from the mean clock
# arrival of the routed tree. Read them again afterwards, because the port loads that the constraints
# set are timed only on parasitics read after them.
read_spef $::env(REPORT_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

source $flow_dir/path_groups.tcl

# Endpoints of a selection whose slack is negative, each counted once
proc failing_endpoints {path_delay selection} {
    set ends {}
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 {*}$selection] {
        dict set ends [get_full_name [$path endpoint]] 1
    }
    return [dict size $ends]
}

# Find the worst path of each group and cut its excerpt
set path_delay [dict get {setup max hold min} $check]
set results {}
set counts {}
set excerpts {}
foreach {group selections may_be_untimed} $groups {
    set worst ""
    foreach selection $selections {
        foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$selection] {
            if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
        }
    }

    # The crossings are timed only where the constraints bound them, and never for hold
    if {$worst eq ""} {
        if {$may_be_untimed} {
            puts "groups: $mode $check $group untimed, the constraints time no such path"
            dict set results $group untimed
            dict set counts $group 0
            append excerpts "== $mode $check $corner $group ($::env(SDC))\nNo path of the group is timed.\n\n"
            continue
        }
        puts "groups: FAIL $mode $check $group matches no timed path"
        exit 1
    }
    set slack [sta::time_sta_ui [$worst slack]]
    set start [$worst startpoint]
    set end [$worst endpoint]
    set failing 0
    foreach selection $selections { incr failing [failing_endpoints $path_delay $selection] }
    dict set results $group [format %.1f $slack]
    dict set counts $group $failing
    puts [format "groups: %s %s %s %+.1f ps, %d failing endpoints, %s to %s" $mode $check $group $slack $failing \
        [get_full_name $start] [get_full_name $end]]

    # Report the same path between its two ends, and keep the stages, the clock terms and the slack.
    # The repeated summary of required and arrival times is dropped.
    with_output_to_variable text [list report_checks -path_delay $path_delay -from $start -to $end \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout} -digits 1]
    set lines {}
    set seen {}
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$|^Path (Group|Type):} $line]} continue
        if {[regexp {data (required|arrival) time$} $line -> kind]} {
            if {[dict exists $seen $kind]} continue
            dict set seen $kind 1
        }
        lappend lines $line
        if {[regexp {slack \((MET|VIOLATED)\)} $line]} break
    }
    if {![regexp {(-?[0-9.]+)\s+slack} [lindex $lines end] -> reported] || abs($reported - $slack) > 0.1} {
        puts "groups: FAIL $mode $check $group, the report between the path's ends differs from the group's worst"
        exit 1
    }
    append excerpts "== $mode $check $corner $group ($::env(SDC))\n[join $lines \n]\n\n"
}

# Write this session's part
set part $reports/groups_${mode}_$corner
set channel [open $part.rpt w]
puts -nonewline $channel $excerpts
close $channel
set channel [open $part.dict w]
puts $channel $results
close $channel
set channel [open $part.count w]
puts $channel $counts
close $channel

# Print the mode's summary once both corners are in
set setup_part $reports/groups_${mode}_slow.dict
if {$check eq "hold"} {
    if {![file exists $setup_part]} {
        puts "groups: FAIL $mode has no setup results in $setup_part; run the slow corner first"
        exit 1
    }
    set channel [open $setup_part]
    set setup_results [read $channel]
    close $channel
    foreach group [dict keys $results] {
        puts [format "groups: %s/%s setup %s hold %s" $mode $group \
            [dict get $setup_results $group] [dict get $results $group]]
    }
}

# Gather the parts present into the layout's report, below a table of the slacks and failing endpoints
proc read_part {name} {
    set channel [open $name]
    set value [read $channel]
    close $channel
    return $value
}
set table [format "%-24s %10s %8s %10s %8s\n" group "setup ps" failing "hold ps" failing]
set body ""
foreach part_mode {func shift} {
    foreach part_corner {slow fast} {
        set name $reports/groups_${part_mode}_$part_corner
        if {![file exists $name.rpt]} continue
        append body [read_part $name.rpt]
    }
    set setup_part $reports/groups_${part_mode}_slow
    set hold_part $reports/groups_${part_mode}_fast
    if {![file exists $setup_part.dict] || ![file exists $hold_part.dict]} continue
    set setup_results [read_part $setup_part.dict]
    set hold_results [read_part $hold_part.dict]
    set setup_counts [read_part $setup_part.count]
    set hold_counts [read_part $hold_part.count]
    foreach group [dict keys $setup_results] {
        append table [format "%-24s %10s %8s %10s %8s\n" $part_mode/$group \
            [dict get $setup_results $group] [dict get $setup_counts $group] \
            [dict get $hold_results $group] [dict get $hold_counts $group]]
    }
}
set channel [open $reports/groups.rpt w]
puts $channel "Path groups of $::env(REPORT_DB)"
puts $channel "Setup at SS, hold at FF, worst slack in ps\n"
puts $channel $table
puts -nonewline $channel $body
close $channel
puts "groups: $mode $check written $part.rpt and $reports/groups.rpt"
