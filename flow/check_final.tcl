# Final layout check

set block [ord::get_db_block]
set faults {}

# Cells, taps and fill cover every row
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { incr cell_area [expr {[$master getWidth] * [$master getHeight]}] }
}
if {$cell_area != $row_area} {
    lappend faults [format "rows hold %.3f um2 of cells and fill, %.3f um2 of sites" \
        [expr {$cell_area / double($dbu) / $dbu}] [expr {$row_area / double($dbu) / $dbu}]]
}

# Every supply pin on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net" }
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "finish: FAIL $fault" }
    exit 1
}
