# mou flow settings of the 950 MHz speed grade, read after the base's (specification, Speed grade)

# Power grid. The store-data macros draw about 5 mW each in the power analysis, and the six of them
# stand between the M8 feed points of each rail. On the 850 MHz layout at the grade's powers the
# drop was 2.09% on VDD and 2.19% on VSS (grade's run record, Starting point). Twice the M6 strap width
# at two thirds of the pitch spreads their current along M6 to the feed points. 0.576 um is the widest
# M6 strap under the deck's 640 nm (M6.W.2).
set m6_strap_width 0.576
set m6_pitch 3.6

# Clock gates in SLVT. The hit ports reach the gates' enables, whose setup is 57 to 70 ps at SS in RVT and
# 34 to 49 ps in SLVT, and the gates are clocked about 100 ps before their registers.
set gate_flavor SL

# Fan-out trees of the issue and hit-way inputs. Each address bit reaches about 325 gates of the alias
# and store-buffer compares, spread over 170 um, and the repair's buffering took about 230 ps to reach
# them. A planned tree by location reaches them in three buffer levels. The trees go in before the spare
# cells, whose islands follow the cells of the alias and arbitration cones as they then stand.
set fanout_ports {is0_* is1_* hw0_* hw1_*}
set fanout_least 32
set fanout_group 24
set fanout_regions 6
set fanout_leaf_buffer BUFx6f_ASAP7_75t_SL
set fanout_region_buffer BUFx12f_ASAP7_75t_SL

proc grade_before_placement {} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {^(ICGx[0-9]+)_ASAP7_75t_R$} $master "\\1_ASAP7_75t_$::gate_flavor" faster]} continue
        $inst swapMaster [$db findMaster $faster]
        incr swapped
    }
    puts "place: $swapped clock gates to $::gate_flavor"
}

# Split points into groups of at most size by k-means, seeded along the longer side
proc location_groups {points size} {
    set count [expr {max(1, int(ceil([llength $points] / double($size))))}]
    set xs {}
    set ys {}
    foreach point $points { lappend xs [lindex $point 1]; lappend ys [lindex $point 2] }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [list [lindex $point 1] [lindex $point 2]]
    }
    for {set round 0} {$round < 12} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point item x y
            set best 0
            set best_distance inf
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance && [llength [lindex $groups $index]] < $size} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set centres {}
        foreach group $groups {
            if {![llength $group]} { lappend centres {0 0}; continue }
            set sum_x 0.0
            set sum_y 0.0
            foreach point $group { set sum_x [expr {$sum_x + [lindex $point 1]}]; set sum_y [expr {$sum_y + [lindex $point 2]}] }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    set result {}
    foreach group $groups centre $centres {
        if {[llength $group]} { lappend result [list $centre $group] }
    }
    return $result
}

# Drive each group of loads from one buffer at its centre
proc buffer_groups {groups master prefix} {
    set block [ord::get_db_block]
    set buffers {}
    set index 0
    foreach entry $groups {
        lassign $entry centre members
        set pins {}
        foreach member $members { lappend pins [lindex $member 0] }
        set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location $centre \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
        lappend buffers [list [get_full_name $buffer] {*}$centre]
        incr index
    }
    return $buffers
}

# Nets of an input's cone of buffers and inverters, the port's own first
proc input_cone {net} {
    set cone {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        lappend cone $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cone
}

proc grade_after_global_placement {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set trees 0
    set leaf_count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set wanted 0
        foreach pattern $::fanout_ports { if {[string match $pattern $name]} { set wanted 1 } }
        if {!$wanted} continue
        set part 0
        foreach net [input_cone [$bterm getNet]] {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                lassign [$inst getLocation] x y
                lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            if {[llength $loads] < $::fanout_least} continue
            set prefix [string map {[ _ ] _} $name]_fan$part
            incr part
            set leaves [buffer_groups [location_groups $loads $::fanout_group] $::fanout_leaf_buffer ${prefix}_leaf]
            incr leaf_count [llength $leaves]
            if {[llength $leaves] > $::fanout_regions} {
                set points {}
                foreach leaf $leaves {
                    lassign $leaf buffer x y
                    lappend points [list $buffer/A $x $y]
                }
                buffer_groups [location_groups $points $::fanout_regions] $::fanout_region_buffer ${prefix}_region
            }
            incr trees
        }
    }
    puts "place: $trees input fan-out trees, $leaf_count leaf buffers"

    # Buffer the ports before the spare cells, so that the alias islands also cover the trap drivers at the
    # east edge. Repair buffers on the trap wires were 31 um from the nearest island without them.
    buffer_ports
    set ::ports_buffered 1
}

# Pins where the 850 MHz base has them, since the grade takes its place on the spine
set pin_source build/mou/final/mou.def

proc grade_after_grid {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $::pin_source]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "floorplan: no PINS in $::pin_source" }
    set placed 0
    foreach entry [split [string map {"\n" " "} $section] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
                $entry -> layer x0 y0 x1 y1 status x y]} {
            error "floorplan: pin $name in $::pin_source does not parse"
        }
        set name [string map {"\\" ""} $name]
        if {[$block findBTerm $name] eq "NULL"} { error "floorplan: pin $name of $::pin_source is not a port" }
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        }
        incr placed
    }
    set ports 0
    foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr ports } }
    if {$placed != $ports} { error "floorplan: $placed pins from $::pin_source for $ports ports" }
    puts "floorplan: $placed pins placed as in $::pin_source"
}

# Hold after the routed repair. The full route that follows it moved the worst hold, at the fill data
# inputs, by up to 10 ps (0.9 and -1.9 ps left of the base's margin of 4), so the grade keeps 12.
#
# Spare cells of the base's plan, placed after that repair. Placed after global placement, as in the base,
# the islands missed the 30 um limit in every trial by 0.4 to 24 um: the routed repair adds about 1,200 hold
# buffers and moves cells along late paths after the islands stand, and some of them are cells of the
# alias and arbitration cones. Placed here, the islands see the cones as they end, and the full route
# that follows wires them.
set spares_after_repair 1

proc grade_routed_repair {} {
    repair_timing -hold -hold_margin 12
    uplevel #0 [list source $::flow_dir/spares.tcl]
}
