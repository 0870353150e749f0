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

# Note where each cell stands and what it is, so that the clock nets whose pins stay put can keep
# their routes through the routed repair, where a level's settings ask for it
set placed_cells {}
if {$keep_clock_routes} {
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
}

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
set kept_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$keep_clock_routes && [$net getSigType] eq "CLOCK"} {
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
            if {![dict exists $placed_cells [$inst getName]] || [dict get $placed_cells [$inst getName]] ne $now} {
                set moved 1
                break
            }
        }
        if {!$moved} {
            incr kept_clock_nets
            continue
        }
    }
    odb::dbWire_destroy $wire
}
if {$keep_clock_routes} { puts "route: $kept_clock_nets clock nets keep their routes" }
if {[catch {global_route -congestion_report_file $reports/congestion_eco.rpt -congestion_iterations 100} message]} {
    puts "route: FAIL global route overflows after the routed repair: $message"
    exit 1
}
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
puts "route: [route_violations $reports/route_drc.rpt] router violations after the routed repair"

# Check hold on the final wires where a level's settings give a margin, and put one buffer ahead of each
# endpoint under it, with only the touched nets routed again. The full route above moves hold by a few ps,
# because every net's wires change, so the repair before it can't promise the margin. Repair's own hold
# step is not used here: on the extracted wires it buffered 1,905 paths for 5 short endpoints.
if {$final_hold_margin ne ""} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        puts "route: extracted, [time_extracted $results/route.spef]"
        set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $final_hold_margin]
        puts "route: final hold round $round, [llength $short] endpoints under $final_hold_margin ps"
        if {![llength $short]} break

        # Buffer each short endpoint that has the setup slack for it
        global_route -start_incremental
        set nets {}
        foreach end $short {
            set pin [$end pin]
            set setup [get_property $pin slack_max]
            if {[get_property $pin is_port] || $setup < $final_hold_setup_room} {
                puts [format "route: final hold, %s left at %.1f ps, setup slack %.1f ps" [get_full_name $pin] \
                    [sta::time_sta_ui [$end slack]] $setup]
                continue
            }
            set net [get_nets -of_objects $pin]
            lappend nets [get_full_name $net]
            set buffer [insert_buffer -buffer_cell $final_hold_buffer -load_pins $pin -buffer_name hold_final \
                -net_name hold_final_net]
            lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
        }
        if {![llength $nets]} break

        # Legalize the new buffers alone and route their nets again
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_final* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        foreach name [lsort -unique $nets] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_final_hold.rpt} message]} {
            puts "route: FAIL global route overflows after the final hold buffers: $message"
            exit 1
        }
        detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
        puts "route: final hold round $round, [llength [lsort -unique $nets]] nets routed again,\
            [route_violations $reports/route_drc.rpt] router violations"
    }
}

# Mend the slew limits on the final wires, since the full route above can lay a net longer than the wire
# that the routed repair saw. Only the resized or added cells are legalized, and only their nets are
# routed again.
puts "route: extracted, [time_extracted $results/route.spef]"
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_design -case_ports
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed $inst }
}
puts "route: final slew, [llength $changed] cells resized or added"
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_final_slew.rpt} message]} {
    puts "route: FAIL global route overflows after the final slew repair: $message"
    exit 1
}
if {[llength $changed]} {
    detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
    puts "route: final slew, [route_violations $reports/route_drc.rpt] router violations"
}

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
