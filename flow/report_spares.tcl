# mou spare cells: kinds, counts and spacing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
source $flow_dir/spare_query.tcl
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Count the spares by kind, and the ones that a change has taken
set spares [dict create]
set used 0
set ties 0
set spare_area 0
set cell_count 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_count
    incr cell_area $area
    if {![string match spare_* [$inst getName]]} continue
    incr spare_area $area
    if {[string match spare_*_tie_* [$inst getName]]} { incr ties; continue }
    set taken 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set taken 1 }
    }
    if {$taken} { incr used; continue }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie net"
        }
    }
    if {![$inst isDoNotTouch] && ![string match SDFH* [$master getName]]} {
        lappend faults "[$inst getName] is not held against repair"
    }
    dict lappend spares [spare_kind [$master getName]] [inst_centre $inst]
}
set spare_cells [expr {[dict size $spares] ? [tcl::mathop::+ {*}[lmap {kind places} $spares { llength $places }]] : 0}]
puts [format "spares: %d free spares of %d kinds, %d taken by changes, %d tie cells; spares and ties are %.2f%% of %d cells and %.2f%% of the cell area" \
    $spare_cells [dict size $spares] $used $ties [expr {100.0 * ($spare_cells + $used + $ties) / $cell_count}] $cell_count \
    [expr {100.0 * $spare_area / $cell_area}]]

# Every kind of the plan must be there
foreach kind [lsort -unique [concat $spare_full_kinds $spare_common_kinds $spare_rare_kinds [list $spare_flop]]] {
    set kind [spare_kind [regsub {_ASAP7_75t_\w+$} $kind {}]_ASAP7_75t_R]
    if {![dict exists $spares $kind]} { lappend faults "no free spare of kind $kind" }
}
dict for {kind places} $spares { puts [format "spares: kind %-6s %3d free" $kind [llength $places]] }

# Largest distance, in um, from each point to the nearest place
proc farthest {points places} {
    set worst 0.0
    foreach point $points {
        lassign $point x y
        set best Inf
        foreach place $places {
            lassign $place px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best} { set best $distance }
        }
        if {$best > $worst} { set worst $best }
    }
    return [expr {$worst / $::dbu}]
}

# From every cell of the units that late changes touch to the nearest spare of each kind
dict for {unit cells} [spare_hot_cells $block] {
    set points [lmap inst $cells { inst_centre $inst }]
    foreach kind [lsort [dict keys $spares]] {
        set distance [farthest $points [dict get $spares $kind]]
        set verdict [expr {$distance <= $spare_hot_limit ? "ok" : "FAIL"}]
        puts [format "spares: %-16s %5d cells, nearest %-6s at most %6.1f um (limit %.1f) %s" \
            $unit [llength $cells] $kind $distance $spare_hot_limit $verdict]
        if {$verdict eq "FAIL"} { lappend faults "a cell of $unit is [format %.1f $distance] um from the nearest $kind" }
    }
}

# From every point of the rows, sampled about a micron apart
set samples {}
set step [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {int(([$box yMin] - [[$block getCoreArea] yMin]) / [$box dy]) % 4 != 0} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} { lappend samples [list $x $y] }
}
set common [lsort -unique [lmap kind [concat $spare_common_kinds [list $spare_flop]] { spare_kind [regsub {_ASAP7_75t_\w+$} $kind {}]_ASAP7_75t_R }]]
foreach kind [lsort [dict keys $spares]] {
    set limit [expr {$kind in $common ? $spare_row_limit : $spare_rare_limit}]
    set distance [farthest $samples [dict get $spares $kind]]
    set verdict [expr {$distance <= $limit ? "ok" : "FAIL"}]
    puts [format "spares: rows, %d points, nearest %-6s at most %6.1f um (limit %.1f) %s" \
        [llength $samples] $kind $distance $limit $verdict]
    if {$verdict eq "FAIL"} { lappend faults "a point of the rows is [format %.1f $distance] um from the nearest $kind" }
}

if {[llength $faults]} {
    foreach fault $faults { puts "spares: FAIL $fault" }
    exit 1
}
puts "spares: PASS"
