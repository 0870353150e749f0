# mou change order on a routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set start $::env(START_DIR)
set reports $results/reports
set final $results/final
file mkdir $reports $final

# Read the routed start layout at both corners
read_db $start/final/mou.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1

# Read the parasitics ahead of the constraints, whose port budgets count from the clock arrival
read_spef -corner slow $start/final/mou.spef
read_spef -corner fast $start/final/mou.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the start on its own parasitics, to compare the changed paths before and after
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: start, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $start_hold]
proc changed_endpoints {} {
    set found {}
    foreach pattern $::env(ECO_PATHS) {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports]} { lappend found {*}$ports; continue }
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "eco: $pattern names no port or pin" }
        lappend found {*}$pins
    }
    return $found
}
report_checks -path_delay max -corner slow -to [changed_endpoints] -group_path_count 4 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/eco_paths_before.rpt
puts [format "eco: start, worst setup to the changed endpoints %.1f ps" \
    [get_property [lindex [find_timing_paths -path_delay max -to [changed_endpoints]] 0] slack]]

# Names of the netlist, with the escapes of the database taken off
set inst_by_name [dict create]
foreach inst [$block getInsts] { dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst }
set net_by_name [dict create]
foreach net [$block getNets] { dict set net_by_name [string map {\\ ""} [$net getName]] $net }

proc find_inst {name} {
    if {![dict exists $::inst_by_name $name]} { error "eco: no instance $name in the start layout" }
    return [dict get $::inst_by_name $name]
}
proc find_net {name} {
    if {![dict exists $::net_by_name $name]} { error "eco: no net $name in the start layout" }
    return [dict get $::net_by_name $name]
}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
set touched [dict create]
set removed_places [dict create]
set added {}
set removed {}
set registers {}

# Edits that the patch file calls
proc eco_net {name} {
    dict set ::net_by_name $name [odb::dbNet_create $::block $name]
}
proc eco_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }

    # Escape the brackets of a register's name as the netlist reader does, or timing and parasitics
    # take the name for a bus bit
    set escaped [regsub -all {([][])} $name {\\\1}]
    dict set ::inst_by_name $name [odb::dbInst_create $::block $master $escaped]
    lappend ::added $name
}
proc eco_register {name master_name domain} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
        error "eco: register $name is a $master_name, which has no scan twin here"
    }
    eco_cell $name SDFHx${size}_ASAP7_75t_$flavor
    lappend ::registers [list $name $domain]
}
proc eco_remove {name} {
    set inst [find_inst $name]
    dict set ::removed_places $name [$inst getLocation]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    lappend ::removed $name
    odb::dbInst_destroy $inst
    dict unset ::inst_by_name $name
}
# A gate that takes over the net of a removed gate starts where that gate stood
proc eco_place_as {name old_name} {
    set inst [find_inst $name]
    $inst setLocation {*}[dict get $::removed_places $old_name]
    $inst setPlacementStatus PLACED
}
proc eco_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { detach $iterm }
    set net [find_net $net_name]
    attach $iterm $net
}

# Port nets and scan_en are held against repair; lift that for the pins that join or leave them
proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
}
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    touch $net
}

# Open an incremental global route on the routed start
global_route -start_incremental

# Keep every start cell where it is while the new cells are placed
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

# Apply the patch
source $::env(PATCH)
puts "eco: [llength $added] cells added ([llength $registers] registers), [llength $removed] removed, \
[dict size $touched] nets touched"

# Take each new register onto the nearest leaf of its clock with room, and into the scan chain of the
# nearest register of that clock. A leaf is a clock-tree buffer that drives registers.
proc clock_root {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}
set leaves [dict create]
set leaf_size [dict create]
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -index 0 $registers [$inst getName]] >= 0} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set driver ""
    foreach iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set root [clock_root $clock_net]
    dict set leaves $root [$clock_net getName] $driver
    dict set leaf_size [$clock_net getName] [llength [$clock_net getITerms]]
    dict lappend scan_flops $root $inst
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each new cell at the middle of the cells that it connects to
proc place_near_pins {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [inst_centre $other_inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} { return 0 }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

# Place in rounds, since a new cell may connect only to other new cells
set unplaced $added
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set left {}
    foreach name $unplaced {
        set inst [find_inst $name]
        if {[$inst isPlaced]} continue
        if {![place_near_pins $inst]} { lappend left $name }
    }
    set unplaced $left
}
if {[llength $unplaced]} { error "eco: no place found for $unplaced" }

foreach entry $registers {
    lassign $entry name domain
    set inst [find_inst $name]
    lassign [inst_centre $inst] x y
    if {![dict exists $leaves $domain]} { error "eco: no clock leaf of $domain" }

    # Nearest leaf with room, that is with fewer sinks than the 20 to which the clock tree stage
    # clusters them (the leaf's pins count its driver too)
    set best ""
    dict for {net_name driver} [dict get $leaves $domain] {
        if {[dict get $leaf_size $net_name] > 20} continue
        lassign [inst_centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net_name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: every leaf of $domain is full" }
    set leaf_net [$block findNet $best]
    attach [$inst findITerm CLK] $leaf_net
    dict incr leaf_size $best
    touch $leaf_net

    # Nearest register of the same clock, which the new one goes ahead of in its chain
    set next ""
    foreach other [dict get $scan_flops $domain] {
        set si_net [[$other findITerm SI] getNet]
        if {$si_net eq "NULL" || [string match *stage?_q* [$other getName]]} continue
        lassign [inst_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $other
            set next_distance $distance
        }
    }
    if {$next eq ""} { error "eco: no scan chain of $domain" }
    set si_iterm [$next findITerm SI]
    set chain_net [$si_iterm getNet]
    detach $si_iterm
    attach [$inst findITerm SI] $chain_net
    set own_output [[$inst findITerm QN] getNet]
    if {$own_output eq "NULL"} {
        set own_output [odb::dbNet_create $block "${name}_scan"]
        attach [$inst findITerm QN] $own_output
    }
    attach $si_iterm $own_output
    # Take the scan enable from the same branch of the scan_en tree as that register
    set enable_net [[$next findITerm SE] getNet]
    attach [$inst findITerm SE] $enable_net
    foreach net [list $chain_net $own_output $enable_net] { touch $net }
    dict lappend scan_flops $domain $inst
    puts [format "eco: register %s on leaf %s (%.1f um), ahead of %s in its chain (%.1f um)" $name $best \
        [expr {$best_distance / double($dbu)}] [$next getName] [expr {$next_distance / double($dbu)}]]
}
global_connect

# Legalize the new cells alone
proc lock_start_cells {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement


# Route the changed nets globally, then mend the timing that the change left
proc routed_nets_of {names} {
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
routed_nets_of $added
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
puts [format "eco: global route, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/eco_grt_setup.rpt

# Buffer and size for the new nets' loads, then mend failing setup a few cells at a time, so that
# cells on paths that met keep their sizes
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -few_cells -skip_pin_swap -skip_gate_cloning -skip_cell_moves
}

# Keep the start's hold margin on the new paths. Only the ends below it are mended, since the repair
# would otherwise pad every endpoint that meets hold narrowly, on paths that the change never touched.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $start_hold} {
    repair_timing -hold -hold_margin $start_hold -hold_missed_only -skip_cell_moves
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend added $name
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        if {[dict exists $start_status $name]} {
            incr resized
            puts "eco: resized $name from [dict get $masters_before $name] to [[$inst getMaster] getName]"
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "eco: after repair, %d cells added in all, %d start cells resized, worst setup %.1f ps, worst hold %.1f ps" \
    [llength $added] $resized [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Route in detail the nets whose pins changed, from signal layer M2 up as in the base
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -droute_end_iter 64 -verbose 1
set channel [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations router violations"
if {$violations} { error "eco: the router left $violations violations" }

# Fill and check as the final stage of the base does
set fillers {}
foreach flavor {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
filler_placement $fillers
global_connect
check_placement
source $flow_dir/check_final.tcl

write_db $final/mou.odb
write_def $final/mou.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/mou.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/mou.spef

# Timing of the changed paths on the extracted layout
read_spef -corner slow $final/mou.spef
read_spef -corner fast $final/mou.spef
read_sdc $::env(SDC)
read_spef -corner slow $final/mou.spef
read_spef -corner fast $final/mou.spef
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -to [changed_endpoints] -group_path_count 4 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/eco_paths_after.rpt
puts [format "eco: final, worst setup to the changed endpoints %.1f ps" \
    [get_property [lindex [find_timing_paths -path_delay max -to [changed_endpoints]] 0] slack]]
puts [format "eco: final, worst setup %.1f ps, total negative slack %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "eco: written $final/mou.odb, mou.def, mou.v and mou.spef"
