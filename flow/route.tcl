# mou routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# Read the tree at both corners
read_db $results/cts.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free scan_en, which the functional constraints hold at 0. The timer then sizes its tree for slew,
# and the shift paths get hold repair in the same runs.
unset_case_analysis [get_ports scan_en]

# Reserve a quarter of every layer for detailed routing. The congestion report then shows about a
# hundred gcell edges over that share, all with free tracks, and detailed routing ends clean.
set_global_routing_layer_adjustment M2-M7 0.25

# Keep the clock trunk, which carries the trunk rule, on M6 and M7 above the array
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
source $::env(ROUTER_HOOKS)
keep_nets_on_layers $trunk_nets M6-M7
puts "route: [llength $trunk_nets] trunk nets kept on M6-M7"

# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_before_global_route]]} { ::grade_before_global_route }

# Global route, and stop on overflow before any detailed routing
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100} message]} {
    puts "route: FAIL global route overflows, see $reports/congestion.rpt: $message"
    exit 1
}
estimate_parasitics -global_routing
puts [format "route: global route, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair on the global routes with the constraints in force
global_route -start_incremental
# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_route_before_repair]]} { ::grade_route_before_repair }
repair_design -case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt} message]} {
    puts "route: FAIL global route overflows after repair: $message"
    exit 1
}
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/grt_hold.rpt
puts [format "route: after repair, worst setup %.1f ps, total negative slack %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Stop here when only the global result is wanted, to judge a change before detailed routing
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
    write_db $results/grt.odb
    exit 0
}

# Timing on extracted wires. The constraints are read again after the parasitics,
# so that the port budgets count from the mean clock arrival of the routed tree.
proc time_extracted {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    return [format "worst setup %.1f ps, total negative slack %.1f ps, worst hold %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Count the router's violations from its report
proc route_violations {report} {
    if {![file exists $report]} { error "route: the router wrote no report $report" }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Detailed route, with signal wires kept off M1. Wires that the router ran on M1 crossed the M1 stubs
# of cell pins, and the pin's M1 was then wider than the V0 under it (V0.M1.AUX.3 of the kit's deck).
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
puts "route: [route_violations $reports/route_drc.rpt] router violations"
puts "route: extracted, [time_extracted $results/route.spef]"

# Mend what extraction shows on the global routes' estimate, mostly hold at the ports. Every net is then
# routed again from its new global route, because an incremental route left port pins walled in by
# their routed neighbours, and the router gave up with some 6,000 violations.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 4

# Speed the issue compare, the tightest group, with the LVT step that the path-group run record proposes
source $flow_dir/issue_compare.tcl
# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_routed_repair]]} { ::grade_routed_repair }
detailed_placement
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[catch {global_route -congestion_report_file $reports/congestion_eco.rpt -congestion_iterations 100} message]} {
    puts "route: FAIL global route overflows after the routed repair: $message"
    exit 1
}
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
puts "route: [route_violations $reports/route_drc.rpt] router violations after the routed repair"

write_db $results/route.odb
write_def $results/route.def

# Timing of the routed layout
puts "route: extracted, [time_extracted $results/route.spef]"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
puts [format "route: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "route: written $results/route.odb"
