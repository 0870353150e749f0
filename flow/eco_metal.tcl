# mou metal-only change order on a routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/spare_query.tcl
source $flow_dir/wire_edit.tcl
source $::env(ROUTER_HOOKS)
set results $::env(RESULTS_DIR)
set start $::env(START_DIR)
set reports $results/reports

# Layers on which the change routes: nets that stay within them are held to them, and the new pins of a
# net whose wire reaches higher join it there, so that the layers above keep their masks
set eco_layers M2-M4
# Reach within which a via of an anchor's wire stands beside the net's own on the same pin, in database units
set anchor_via_reach 100
set final $results/final
file mkdir $reports $final

# Read the routed start layout at both corners
read_db $start/final/mou.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_spef -corner slow $start/final/mou.spef
read_spef -corner fast $start/final/mou.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the changed paths of the start at both corners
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
proc changed_slack {corner side} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [changed_endpoints]] 0]
    return [get_property $path slack]
}
proc report_changed {label} {
    report_checks -path_delay max -corner slow -to [changed_endpoints] -group_path_count 4 -format full_clock_expanded \
        -fields {slew cap fanout} > $::reports/eco_paths_${label}_setup.rpt
    report_checks -path_delay min -corner fast -to [changed_endpoints] -group_path_count 4 -format full_clock_expanded \
        -fields {slew cap fanout} > $::reports/eco_paths_${label}_hold.rpt
    puts [format "eco: %s, changed endpoints: setup %.1f ps at slow, hold %.1f ps at fast; block: setup %.1f ps, hold %.1f ps" \
        $label [changed_slack slow max] [changed_slack fast min] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_changed start

# Record every cell, its place and its master, to prove afterwards that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Names of the netlist, with the escapes of the database taken off
set inst_by_name [dict create]
foreach inst [$block getInsts] { dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst }
set net_by_name [dict create]
foreach net [$block getNets] { dict set net_by_name [string map {\\ ""} [$net getName]] $net }
proc find_net {name} {
    if {![dict exists $::net_by_name $name]} { error "eco: no net $name in the start layout" }
    return [dict get $::net_by_name $name]
}
# The start of each net that the change touches: its pins, its wire and the highest level it reaches
set start_pins [dict create]
set start_wires [dict create]
set start_levels [dict create]
set added_pins [dict create]
proc touch {net} {
    if {$net eq "NULL"} return
    set name [$net getName]
    if {![dict exists $::start_wires $name]} {
        dict set ::start_pins $name [$net getITerms]
        dict set ::start_wires $name [save_wire $net]
        dict set ::start_levels $name [wire_top_level $net]
    }
    dict set ::touched $name 1
}

# Held nets and held spares are released for the pins that join or leave them
proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    touch $net
    if {$held} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
}
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    touch $net
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    dict lappend ::added_pins [$net getName] $iterm
}

# Edits that the patch file calls. New cells are only recorded here and given spares afterwards; gates
# that the change no longer needs stay placed and connected, and drive nets that nothing reads.
set touched [dict create]
set wanted [dict create]
set hints [dict create]
set connections {}
set kept {}
proc eco_net {name} {
    dict set ::net_by_name $name [odb::dbNet_create $::block $name]
}
proc eco_cell {name master_name} {
    dict set ::wanted $name $master_name
}
proc eco_register {name master_name domain} {
    error "eco: register $name needs a spare flop on a clock leaf and a chain, which the metal-only stage does not wire"
}
proc eco_remove {name} {
    if {![dict exists $::inst_by_name $name]} { error "eco: no instance $name in the start layout" }
    lappend ::kept $name
}
proc eco_place_as {name old_name} {
    dict set ::hints $name [inst_centre [dict get $::inst_by_name $old_name]]
}
proc eco_connect {name pin net_name} {
    lappend ::connections [list $name $pin $net_name]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
global_route -start_incremental
source $::env(PATCH)
puts "eco: [dict size $wanted] cells wanted, [llength $kept] gates left in place unread, [llength $connections] pins to connect"

# Free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    set taken 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set taken 1 }
    }
    if {!$taken} { dict lappend free [spare_kind [[$inst getMaster] getName]] $inst }
}

# Place hint of a wanted cell without one: the middle of the start cells and the hinted wanted cells
# on its nets
proc hint_from_nets {name} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach connection $::connections {
        lassign $connection cell pin net_name
        if {$cell ne $name} continue
        foreach iterm [[find_net $net_name] getITerms] {
            set inst [$iterm getInst]
            if {![$inst isPlaced]} continue
            lassign [inst_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach other $::connections {
            lassign $other other_cell other_pin other_net
            if {$other_net ne $net_name || $other_cell eq $name || ![dict exists $::hints $other_cell]} continue
            lassign [dict get $::hints $other_cell] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Hint in rounds, since a wanted cell may connect only to other wanted cells
for {set round 0} {$round < 8} {incr round} {
    foreach name [dict keys $wanted] {
        if {[dict exists $hints $name]} continue
        set hint [hint_from_nets $name]
        if {$hint ne ""} { dict set hints $name $hint }
    }
}

# Give each wanted cell the nearest free spare of its kind
set spare_of [dict create]
foreach name [dict keys $wanted] {
    if {![dict exists $hints $name]} { error "eco: no place hint for $name" }
    lassign [dict get $hints $name] x y
    set kind [spare_kind [dict get $wanted $name]]
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { error "eco: no free spare of kind $kind for $name" }
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [inst_centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set spare_of $name $best
    dict set inst_by_name $name $best
    $best setDoNotTouch 0
    puts [format "eco: %s (%s) takes %s (%s), %.1f um from its place" $name [dict get $wanted $name] \
        [$best getName] [[$best getMaster] getName] [expr {$best_distance / double($dbu)}]]
}

# Wire the spares and the start cells as the patch says
foreach connection $connections {
    lassign $connection name pin net_name
    if {![dict exists $inst_by_name $name]} { error "eco: no instance $name" }
    set iterm [[dict get $inst_by_name $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { detach $iterm }
    attach $iterm [find_net $net_name]
}

# A net whose start wire reaches above the change's layers would take its new pins from there, and
# holding it to the layers would route it whole again. Its new pins go on an anchor net with the start
# pin nearest to them, and join it again after routing, where the start wire is rebuilt whole.
set tech [$db getTech]
set eco_top_level [[$tech findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]
set anchors [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict get $start_levels $name] <= $eco_top_level || ![dict exists $added_pins $name]} continue
    set new_pins {}
    foreach iterm [lsort -unique [dict get $added_pins $name]] {
        if {[$iterm getNet] eq $net && [lsearch -exact [dict get $start_pins $name] $iterm] < 0} { lappend new_pins $iterm }
    }
    if {![llength $new_pins]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $new_pins]}]
    set y [expr {$sum_y / [llength $new_pins]}]
    set best ""
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] >= 0 || [lsearch -exact [dict get $start_pins $name] $iterm] < 0} continue
        set box [$iterm getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $iterm; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: $name keeps no start pin to anchor its new pins" }
    set anchor_net [odb::dbNet_create $block "eco_anchor_[dict size $anchors]"]
    foreach iterm [concat $new_pins [list $best]] {
        detach $iterm
        attach $iterm $anchor_net
    }
    dict set anchors [$anchor_net getName] [list $name $best]
    puts [format "eco: %s reaches level %d; its %d new pins are routed first with %s/%s (%.1f um away) on %s" \
        $name [dict get $start_levels $name] [llength $new_pins] [[$best getInst] getName] [[$best getMTerm] getName] \
        [expr {$best_distance / double($dbu)}] [$anchor_net getName]]
}

# All other touched nets, the new ones and the anchors stay on the change's layers
set held 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $start_levels $name] && [dict get $start_levels $name] > $eco_top_level} continue
    keep_nets_on_layers [string map {\\ ""} $name] $eco_layers
    incr held
}
puts "eco: $held nets held to $eco_layers, [dict size $anchors] anchor nets"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_changed "global route"

# Route in detail what the incremental global route left of the touched nets' wires
proc route_eco {label} {
    set report $::reports/eco_route_drc_$label.rpt
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer \
        -droute_end_iter 64 -verbose 1
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "eco: $label: $violations router violations"
    if {$violations} { error "eco: the router left $violations violations in the $label route" }
}
route_eco first

# Each anchored net takes its start wire back whole, with the anchor's wire less the vias that stand
# beside its own on the anchor pin, and its pins; the router then mends the anchor pin's joint
foreach anchor_name [dict keys $anchors] {
    lassign [dict get $anchors $anchor_name] name best
    set anchor_net [$block findNet $anchor_name]
    set net [$block findNet $name]
    lassign [drop_near_vias [save_wire $anchor_net] [dict get $start_wires $name] $anchor_via_reach] anchor_ops dropped
    set wire [$anchor_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    build_wire $net [concat [dict get $start_wires $name] $anchor_ops]
    foreach iterm [$anchor_net getITerms] {
        detach $iterm
        attach $iterm $net
    }
    dict unset touched [$anchor_net getName]
    odb::dbNet_destroy $anchor_net
    puts "eco: $anchor_name joins $name, whose start wire is whole again; $dropped vias of the anchor's wire dropped"
}
if {[dict size $anchors]} { route_eco joined }
set faults [count_wiring_faults]
puts "eco: $faults wiring faults"
if {$faults} { error "eco: the wiring has $faults opens, dead ends or loose joints" }

# No cell may have been added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { puts "eco: FAIL $name was added"; incr changed; continue }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: FAIL $name was moved or resized"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { puts "eco: FAIL the cell count changed"; incr changed }
if {$changed} { error "eco: $changed base-layer changes" }
puts "eco: no cell added, removed, moved or resized"
source $flow_dir/check_final.tcl

write_db $final/mou.odb
write_def $final/mou.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/mou.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/mou.spef

# Timing of the changed paths on the extracted layout
read_sdc $::env(SDC)
read_spef -corner slow $final/mou.spef
read_spef -corner fast $final/mou.spef
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_changed final
puts "eco: written $final/mou.odb, mou.def, mou.v and mou.spef"
