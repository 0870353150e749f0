# Vt share and utilization

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

# Count cells by flavor; taps and fill are no logic
set counts {R 0 L 0 SL 0}
set logic_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        error "report_vt: [$master getName] has no Vt flavor"
    }
    dict incr counts $flavor
    set logic_area [expr {$logic_area + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "vt: cells %d, RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" $cells \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "utilization: %.1f%% (cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}] \
    $logic_area $physical_area $macro_area $core_area]

# SLVT share against the requirements' 28% of cells; VT_SLVT_LIMIT sets another limit for the report's own test
set slvt_limit [expr {[info exists ::env(VT_SLVT_LIMIT)] ? $::env(VT_SLVT_LIMIT) : 28.0}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > $slvt_limit} {
    puts [format "vt: FAIL SLVT %.1f%% of cells is over the limit of %.1f%%" $slvt_share $slvt_limit]
    exit 1
}
puts [format "vt: PASS SLVT %.1f%% of cells, limit %.1f%%" $slvt_share $slvt_limit]
