# mou global route trial

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set results $::env(RESULTS_DIR)
set stage $::env(TRIAL_STAGE)
set reports $results/reports/trial_$stage
file mkdir $reports

# Read the stage at both corners, with the tree's clocks where it has one
read_db $results/$stage.odb
source $flow_dir/corners.tcl
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# Route as the routing stage does, with its reserve and its trunk layers, and keep the result however
# congested, so that the map shows where
set_global_routing_layer_adjustment M2-M7 0.25
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
source $::env(ROUTER_HOOKS)
if {[llength $trunk_nets]} { keep_nets_on_layers $trunk_nets M6-M7 }
global_route -verbose -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Write the guides for the usage by region
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $reports/guides.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$guide getLayer] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $channel

# Worst setup path at SS and worst hold path at FF of each group
source $flow_dir/path_groups.tcl
set channel [open $reports/groups.rpt w]
foreach {group selections may_be_untimed} $groups {
    foreach {check path_delay corner} {setup max slow hold min fast} {
        set worst ""
        foreach selection $selections {
            foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack {*}$selection] {
                if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
            }
        }
        if {$worst eq ""} {
            puts "trial: $stage $group $check untimed"
            continue
        }
        set line [format "trial: %s %-16s %-5s %+8.1f ps  %s -> %s" $stage $group $check [sta::time_sta_ui [$worst slack]] \
            [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
        puts $line
        puts $channel $line
    }
}
close $channel
puts [format "trial: %s worst setup %.1f ps, total negative slack %.1f ps, worst hold %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
