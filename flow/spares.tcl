# Spare cells

source $flow_dir/spare_query.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sample the rows, about a micron apart
set samples {}
set step [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {int(([$box yMin] - [[$block getCoreArea] yMin]) / [$box dy]) % 4 != 0} continue
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} { lappend samples [list $x $y] }
}

# Move a point to the nearest row sample, since a cluster's middle can fall on a macro
proc spare_on_rows {x y} {
    set best {}
    set best_distance Inf
    foreach sample $::samples {
        lassign $sample sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} { set best $sample; set best_distance $distance }
    }
    return $best
}

# Add islands one by one at the point farthest from any island, then move each new island to the middle
# of the box of points nearest to it, which lowers the largest distance. Islands already placed stay.
proc spare_cover {points count fixed} {
    set centres $fixed
    set nearest [lmap point $points { expr {Inf} }]
    foreach centre $fixed { set nearest [spare_nearer $points $nearest {*}$centre] }
    for {set index 0} {$index < $count} {incr index} {
        set farthest 0
        set farthest_distance -1
        set position 0
        foreach distance $nearest {
            if {$distance > $farthest_distance} { set farthest $position; set farthest_distance $distance }
            incr position
        }
        set centre [lrange [lindex $points $farthest] 0 1]
        lappend centres $centre
        set nearest [spare_nearer $points $nearest {*}$centre]
    }
    set first [llength $fixed]
    for {set round 0} {$round < 10} {incr round} {
        set boxes [lrepeat [llength $centres] {Inf Inf -Inf -Inf}]
        foreach point $points {
            lassign $point px py
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {hypot($px - [lindex $centre 0], $py - [lindex $centre 1])}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            lassign [lindex $boxes $best] x0 y0 x1 y1
            lset boxes $best [list [expr {min($x0, $px)}] [expr {min($y0, $py)}] [expr {max($x1, $px)}] [expr {max($y1, $py)}]]
        }
        for {set index $first} {$index < [llength $centres]} {incr index} {
            lassign [lindex $boxes $index] x0 y0 x1 y1
            if {$x0 == Inf} continue
            lset centres $index [spare_on_rows [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return [lrange $centres $first end]
}
proc spare_nearer {points nearest x y} {
    return [lmap point $points distance $nearest {
        expr {min($distance, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}
    }]
}

# Cover the cells of the units that late changes touch with islands of the full set
set hot_cells [spare_hot_cells $block]
set islands {}
dict for {unit cells} $hot_cells {
    set points [lmap inst $cells { inst_centre $inst }]
    set count [dict get $spare_hot_islands $unit]
    puts "spares: $unit has [llength $cells] cells, $count islands"
    foreach centre [spare_cover $points $count [lmap island $islands { lrange $island 1 2 }]] {
        lappend islands [list $unit {*}$centre]
    }
}

# Cover the rest of the rows
foreach centre [spare_cover $samples $spare_row_islands [lmap island $islands { lrange $island 1 2 }]] {
    lappend islands [list rows {*}$centre]
}

# Cells of each island: the full set beside the hot units, the common set and a turn of the rare kinds elsewhere
proc spare_masters {unit index} {
    if {$unit ne "rows"} {
        set masters [lmap kind $::spare_full_kinds { format %s_ASAP7_75t_%s $kind $::spare_hot_flavor }]
    } else {
        set masters [lmap kind $::spare_common_kinds { format %s_ASAP7_75t_%s $kind $::spare_flavor }]
        set rare_count [llength $::spare_rare_kinds]
        for {set turn 0} {$turn < $::spare_rare_per_island} {incr turn} {
            set kind [lindex $::spare_rare_kinds [expr {($index * $::spare_rare_per_island + $turn) % $rare_count}]]
            lappend masters [format %s_ASAP7_75t_%s $kind $::spare_flavor]
        }
    }
    lappend masters $::spare_flop
    return $masters
}

# Place each island's cells in a block of short rows about its middle, inputs on tie cells, outputs open
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set island_width [expr {round($spare_island_width * $dbu)}]
set tie_master [$db findMaster $spare_tie]
set report [open $reports/spares.csv w]
puts $report "island,unit,x_um,y_um,cells"
set island_index 0
set rare_index 0
set created 0
foreach island $islands {
    lassign $island unit x y
    set prefix [format "spare_%02d" $island_index]
    set masters [spare_masters $unit $rare_index]
    if {$unit eq "rows"} { incr rare_index }

    set cells {}
    set kind_count [dict create]
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set kind [spare_kind $master_name]
        dict incr kind_count $kind
        set name "${prefix}_${kind}_[dict get $kind_count $kind]"
        lappend cells [odb::dbInst_create $block $master $name]
    }

    set ties {}
    set tie_net NULL
    set tie_load 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$tie_net eq "NULL" || $tie_load >= $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_[llength $ties]"]
                lappend ties $tie
                set tie_net [odb::dbNet_create $block "${prefix}_low_[expr {[llength $ties] - 1}]"]
                [$tie findITerm L] connect $tie_net
                set tie_load 0
            }
            $iterm connect $tie_net
            incr tie_load
        }
    }

    foreach tie $ties { [[$tie findITerm L] getNet] setDoNotTouch 1 }

    set left [expr {round($x - $island_width / 2)}]
    set cursor_x $left
    set cursor_y [expr {round($y)}]
    foreach inst [concat $ties $cells] {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $left + $island_width} {
            set cursor_x $left
            incr cursor_y $row_height
        }
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr cursor_x $width
    }
    incr created [expr {[llength $cells] + [llength $ties]}]
    puts $report [format "%s,%s,%.2f,%.2f,%d" $prefix $unit [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $cells]]
    incr island_index
}
close $report
global_connect
puts "spares: $island_index islands, $created cells with their ties"
