# mou clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# Read the placement at both corners
read_db $results/place.odb
source $flow_dir/corners.tcl
read_sdc $::env(SDC)

# Free scan_en, which the functional constraints hold at 0. The timer then sizes its tree for slew,
# and the shift paths get hold repair in the same runs.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated as M5, which has 19 mOhm/um against the platform's mean of 51.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock gates off the clock net, where the settings gate macro clocks. Each is hung on the
# tree again below, beside the parent of the leaf nearest its macro pin.
set macro_gates {}
if {$macro_clock_gates} {
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set drives_macro 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
        }
        if {!$drives_macro} continue
        set clock_pin [$gate findITerm CLK]
        dict set macro_gates [$net getName] [list $gate [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
    puts "cts: [dict size $macro_gates] macro clock gates taken off the tree"
}

# Move each clock gate to the middle of its registers
set gates_moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || [dict exists $macro_gates [$net getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
    incr gates_moved
}
detailed_placement
puts "cts: $gates_moved clock gates moved beside their registers"

# Take the macro clock pins off the clock net
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock" }
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the tree
set root_buffer BUFx24_ASAP7_75t_SL
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
# A speed grade's settings may give other tree options
set tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 30 -max_slew 60}
if {[info exists grade_tree_options]} { set tree_options $grade_tree_options }
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_buffer BUFx4f_ASAP7_75t_SL \
    {*}$tree_options -apply_ndr none

# Give a clock that the tree builder left without a tree a buffer at its port
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell $root_buffer -buffer_name ${port}_root -net_name ${port}_root
            puts "cts: $port had no tree, buffered at its port"
            break
        }
    }
}

# Tree cells below a net, through the buffers and inverters that the tree builder added
proc tree_buffers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# Centre of a pin
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New clock buffer driving a new clock net, fed from a net and placed at a point
proc add_clock_buffer {master name feed x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output_net [odb::dbNet_create $::block $name]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Lay the macros' own trunk where the settings give one: a head beside the tree's root buffer, and a
# repeater at the trunk's height above each group of data macro clock pins, chained outward from the
# head. Each macro buffer then hangs on the nearest tap.
set trunk_taps {}
if {[llength $macro_clock_trunk]} {
    set trunk_master [dict get $macro_clock_trunk master]
    set trunk_y [expr {round([dict get $macro_clock_trunk y] * $dbu)}]
    set group_span [expr {round([dict get $macro_clock_trunk group_span] * $dbu)}]
    set root_net [$block findNet [lindex $macro_clocks 0 1]]
    set root ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
    }
    if {$root eq ""} { error "cts: no root buffer on [$root_net getName] for the macro trunk" }
    lassign [$root getLocation] head_x head_y
    set head [add_clock_buffer $trunk_master macro_trunk_head [[$root findITerm Y] getNet] $head_x $head_y]
    lappend trunk_taps [list $head_x $head_y [[$head findITerm Y] getNet]]

    # Group the data macro clock pins by x, a facing pair's two pins to a group
    set pin_xs {}
    foreach entry $macro_clocks {
        set iterm [lindex $entry 0]
        if {[[[$iterm getInst] getMaster] getName] eq [lindex $macro_masters 0]} { lappend pin_xs [lindex [pin_centre $iterm] 0] }
    }
    set groups {}
    foreach x [lsort -integer $pin_xs] {
        if {[llength $groups] && $x - [lindex $groups end end] <= $group_span} {
            lset groups end [concat [lindex $groups end] $x]
        } else {
            lappend groups [list $x]
        }
    }
    set west {}
    set east {}
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}$group] / double([llength $group]))}]
        if {$x < $head_x} { set west [linsert $west 0 $x] } else { lappend east $x }
    }
    set repeaters 0
    foreach side [list $west $east] {
        set feed [[$head findITerm Y] getNet]
        foreach x $side {
            set repeater [add_clock_buffer $trunk_master macro_trunk_$repeaters $feed $x $trunk_y]
            set feed [[$repeater findITerm Y] getNet]
            lappend trunk_taps [list $x $trunk_y $feed]
            incr repeaters
        }
    }
    puts [format "cts: macro trunk of %s, head at %.1f %.1f um, %d repeaters at y %.1f um" $trunk_master \
        [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu)}] $repeaters [expr {$trunk_y / double($dbu)}]]
}

# Hang each macro on its own buffer, beside the nearest register leaf or at the macro's pin, fed from
# that leaf's input net or from the nearest tap of the trunk. A macro clock pin loads as much as forty
# registers, so the drivers of the leaf nets that feed macro buffers are upsized after.
set macro_buffers 0
set macro_buffers_on {}
set gate_nets {}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set inst [$iterm getInst]

    # A gated pin hangs on its own buffer behind its gate. The gate is fed one level above the nearest
    # leaf and stands beside that leaf's parent, so that it takes the parent's place on the branch.
    if {[dict exists $macro_gates $net_name]} {
        lassign [dict get $macro_gates $net_name] gate root_name
        lassign [pin_centre $iterm] pin_x pin_y
        set nearest ""
        foreach buffer [tree_buffers_below [$block findNet $root_name]] {
            set output_net [[$buffer findITerm Y] getNet]
            if {$output_net eq "NULL"} continue
            set is_leaf 0
            foreach load [$output_net getITerms] {
                if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} { set is_leaf 1 }
            }
            if {!$is_leaf} continue
            lassign [$buffer getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $buffer
                set best $distance
            }
        }
        if {$nearest eq ""} { error "cts: no leaf buffer below $root_name for [$inst getName]" }
        set leaf_feed [[$nearest findITerm A] getNet]
        set parent ""
        foreach driver [$leaf_feed getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { set parent [$driver getInst] }
        }
        if {$parent eq ""} { error "cts: the leaf [$nearest getName] for [$inst getName] has no parent buffer" }
        set gate_feed [[$parent findITerm A] getNet]
        $gate swapMaster [$db findMaster $macro_gate_master]
        [$gate findITerm CLK] connect $gate_feed
        $gate setLocation {*}[$parent getLocation]
        $gate setPlacementStatus PLACED
        lappend gate_nets [$gate_feed getName]

        set gated_net [$block findNet $net_name]
        $gated_net setSigType CLOCK
        set buffer_master [expr {[[$inst getMaster] getName] eq [lindex $macro_masters 1] ? $regfile_clock_buffer : $macro_clock_buffer}]
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "macro_clock_buffer_$macro_buffers"]
        set output_net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $output_net
        $iterm connect $output_net
        set location [$nearest getLocation]
        if {$macro_clock_place eq "pin"} {
            set box [$inst getBBox]
            set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - round($macro_halo * $dbu) : [$box xMax]}]
            set location [list $x $pin_y]
        }
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        puts [format "cts: %s/%s gated by %s beside %s, its buffer %s, the nearest leaf %s %.1f um from the pin" [$inst getName] \
            [[$iterm getMTerm] getName] [$gate getName] [$parent getName] [expr {$macro_clock_place eq "pin" ? "at the pin" : "beside the leaf"}] \
            [$nearest getName] [expr {$best / double($dbu)}]]
        incr macro_buffers
        continue
    }

    # The regfiles' wclk and rclk sit side by side and share one buffer
    set pair_net ""
    foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [string match macro_clock_* [$other_net getName]]} { set pair_net $other_net }
    }
    if {$pair_net ne ""} {
        $iterm connect $pair_net
        continue
    }

    lassign [pin_centre $iterm] pin_x pin_y
    if {[llength $trunk_taps]} {
        set best ""
        foreach tap $trunk_taps {
            lassign $tap x y net
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set feed $net
                set from "trunk net [$net getName]"
                set location [list $x $y]
            }
        }
    } else {
        set leaves {}
        foreach buffer [tree_buffers_below [$block findNet $net_name]] {
            set output_net [[$buffer findITerm Y] getNet]
            if {$output_net eq "NULL"} continue
            foreach load [$output_net getITerms] {
                if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $buffer
                    break
                }
            }
        }
        if {![llength $leaves]} { error "cts: no leaf buffer below $net_name for [$inst getName]" }
        set nearest ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set feed [[$nearest findITerm A] getNet]
        set from [$nearest getName]
        set location [$nearest getLocation]
        dict incr macro_buffers_on [$feed getName]
    }

    # At the pin, the buffer stands in the rows beside the macro's pin edge
    if {$macro_clock_place eq "pin"} {
        set box [$inst getBBox]
        set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - round($macro_halo * $dbu) : [$box xMax]}]
        set location [list $x $pin_y]
    }
    set buffer_master [expr {[[$inst getMaster] getName] eq [lindex $macro_masters 1] ? $regfile_clock_buffer : $macro_clock_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "macro_clock_buffer_$macro_buffers"]
    set output_net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output_net
    $iterm connect $output_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    if {$macro_clock_place eq "pin"} {
        puts [format "cts: %s at its pin, fed from %s %.1f um away" [$inst getName] $from [expr {$best / double($dbu)}]]
    } else {
        puts [format "cts: %s beside %s, %.1f um from the pin" [$inst getName] $from [expr {$best / double($dbu)}]]
    }
    incr macro_buffers
}

# Upsize the drivers that took macro buffers
foreach net_name [dict keys $macro_buffers_on] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne $macro_parent_buffer} { $driver swapMaster [$db findMaster $macro_parent_buffer] }
    }
}
global_connect
detailed_placement
puts "cts: $macro_buffers macro clock buffers, [dict size $macro_buffers_on] parent buffers upsized"

# Put the trunk rule, at double width and spacing, on every tree net that drives only other tree cells
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set load_inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} continue
        # A macro clock gate stands in for a tree buffer
        if {[$net getName] in $gate_nets && [string match ICG* [[$load_inst getMaster] getName]] &&
            [dict exists $macro_gates [[[$load_inst findITerm GCLK] getNet] getName]]} continue
        incr sinks
    }
    if {$loads == 0 || $sinks > 0} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "cts: clock_trunk rule on $trunk_nets nets"

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
puts [format "cts: before repair, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Keep the port buffers that placement put in. Repair would otherwise drive logic straight from a port.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_cts_before_repair]]} { ::grade_cts_before_repair }

# Repair slew and load, scan_en's tree too, then setup at SS and hold at both corners
repair_design -case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Report timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
puts [format "cts: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $results/cts.odb
write_def $results/cts.def
puts "cts: written $results/cts.odb"
