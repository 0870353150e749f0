# Hold buffers and hold slack

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

# Load the layout at the corner of the report alone
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set timing_corners [list $corner $process]
read_db $::env(REPORT_DB)
source $flow_dir/corners.tcl
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Count the hold buffers that repair inserted, with their area and leakage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers {}
set area 0.0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lappend buffers [$inst getName]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
}
set leakage 0.0
set total_leakage 0.0
if {[llength $buffers]} {
    foreach cell [get_cells $buffers] {
        set leakage [expr {$leakage + [lindex [sta::instance_power $cell [sta::find_corner $corner]] 2]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    set total_leakage [expr {$total_leakage + [lindex [sta::instance_power $cell [sta::find_corner $corner]] 2]}]
}
puts [format "hold: %s, %d hold buffers, %.1f um2, leakage %.3f uW of the standard cells' %.3f uW (%.2f%%)" $corner \
    [llength $buffers] $area [expr {$leakage * 1e6}] [expr {$total_leakage * 1e6}] [expr {100.0 * $leakage / $total_leakage}]]

# Worst hold in the functional mode at this corner
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold: %s, worst hold slack %.1f ps, %d endpoints under 5 ps" $corner $worst \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5]]]
