# Placed design check

set block [ord::get_db_block]
set faults {}

# Unconstrained endpoints
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $setup_log -> - count]} {
    lappend faults "$count unconstrained endpoints"
    puts $setup_log
}

# Legal placement
if {[catch {tee -variable placement_log -quiet {check_placement -verbose}} message]} {
    lappend faults "check_placement: $message"
} elseif {[regexp {(?i)(violation|error|fail)} $placement_log]} {
    lappend faults "check_placement: [string trim $placement_log]"
}

# Supply pins on their nets, macros inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

if {[llength $faults]} {
    foreach fault $faults { puts "place: FAIL $fault" }
    exit 1
}
