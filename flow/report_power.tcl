# mou power at the typical corner on the workload's activity

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

# Read the layout at TT, with its parasitics where it has them and the placement's estimate if not
set timing_corners {typical TT}
read_db $::env(REPORT_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Annotate the workload's activity, in toggles per second and the fraction of time high, by pin name.
# Clock pins take their clock's activity, which the gates scale by their enables' duty.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set channel [open $::env(POWER_ACTIVITY)]
set annotated 0
set unmatched 0
set enable_activity {}
while {[gets $channel line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} continue
    set name [string map {\\ {}} $name]
    set activity [expr {$rate * $period}]
    if {[regexp {^(.*)\.([^.]+)$} $name -> inst pin_name]} {
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$pin_name"]
        if {$pin_name in {ce_in ren_in wen_in}} { dict set enable_activity $name [list $activity $duty] }
        if {[llength $pin] != 1} { incr unmatched; continue }
        if {[get_property $pin is_clock]} continue
        set_power_activity -pins $pin -activity $activity -duty $duty
    } else {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} { incr unmatched; continue }
        if {$name in {clk pclk}} continue
        set_power_activity -input_ports $port -activity $activity -duty $duty
    }
    incr annotated
}
close $channel
puts "power: $annotated pins and ports annotated from $::env(POWER_ACTIVITY), $unmatched names not in this layout"

# Hold every macro clock gate open, so that the timer gives the gated branches the full clock, and scale
# those branches below by the fraction of cycles in which the enable that the macro port samples is high.
# A kind of gate named in POWER_OPEN keeps the full clock, to judge what that kind saves.
set open_kinds [expr {[info exists ::env(POWER_OPEN)] ? $::env(POWER_OPEN) : ""}]
set gates 0
set gated_duty {}
set macro_duties {}
foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    if {![regexp {^(.*)\.g_gated\.u_(clock|read|write)_gate\.u_icg$} $name -> wrapper port]} continue
    set enable [dict get {clock ce_in read ren_in write wen_in} $port]
    set kind [expr {$port eq "clock" ? "data" : ($port eq "write" ? "write" : ([string match *g_copy\\\[2\\\]* $name] ? "drain_read" : "load_read"))}]
    set key [string map {\\ {}} "$wrapper.u_macro.$enable"]
    if {![dict exists $enable_activity $key]} { error "power: no activity for $key, the enable of $name" }
    set duty [lindex [dict get $enable_activity $key] 1]
    if {$kind in $open_kinds} { set duty 1.0 }
    set_power_activity -pins [get_pins $name/ENA] -activity 0.0 -duty 1.0
    dict set gated_duty [string map {\\ {}} $name] [list gate $duty]
    set db_gate [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    foreach load [[[$db_gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set buffer [$load getInst]
        dict set gated_duty [$buffer getName] [list buffer $duty]
        foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
                dict lappend macro_duties [string map {\\ {}} [[$sink getInst] getName]] $duty
            }
        }
    }
    incr gates
}
puts "power: $gates macro clock gates, held open: [expr {$open_kinds eq "" ? "none" : $open_kinds}]"

# Sum the power by group, in mW
proc group_of {inst} {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match fakeram* $cell]} { return "data macros" }
    if {[string match fakeregfile* $cell]} { return "store-data macros" }
    if {[string match ICG* $cell]} { return "clock gates" }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { return "registers" }
    if {[regexp {^(clkbuf|clkload|macro_clock|macro_trunk|clk_root|pclk_root)} $name]} { return "clock tree" }
    if {[string match hold* $name]} { return "hold buffers" }
    return "other logic"
}
set groups {}
set total 0.0
foreach inst [get_cells -hierarchical *] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage power
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $gated_duty $name]} {
        lassign [dict get $gated_duty $name] role duty
        if {$role eq "gate"} {
            # The gate's clock input runs on every cycle, its output only when open
            set power [expr {$internal + $switching * $duty + $leakage}]
        } else {
            set power [expr {($internal + $switching) * $duty + $leakage}]
        }
    } elseif {[dict exists $macro_duties $name]} {
        # The macro models draw their internal power on their clock pins, equally on each
        set duties [dict get $macro_duties $name]
        set clocks [expr {[string match fakeregfile* [get_property $inst ref_name]] ? 2 : 1}]
        if {[llength $duties] != $clocks} { error "power: $name has [llength $duties] gated clock pins, not $clocks" }
        set power [expr {$internal * [tcl::mathop::+ {*}$duties] / $clocks + $switching + $leakage}]
    }
    set power [expr {$power * 1e3}]
    dict set groups [group_of $inst] [expr {[expr {[dict exists $groups [group_of $inst]] ? [dict get $groups [group_of $inst]] : 0.0}] + $power}]
    set total [expr {$total + $power}]
}
set budgets 0.0
foreach {master budget} {fakeram_256x64 2.5 fakeregfile_32x46 0.4} {
    set budgets [expr {$budgets + $budget * [llength [get_cells -hierarchical -filter "ref_name == $master" *]]}]
}
foreach group {"data macros" "store-data macros" "clock tree" "clock gates" "registers" "hold buffers" "other logic"} {
    puts [format "power: %-20s %8.3f mW" $group [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0.0}]]
}
puts [format "power: %-20s %8.3f mW" "macro budgets" $budgets]
puts [format "power: total %.3f mW with the limits' macro budgets, %.3f mW without" [expr {$total + $budgets}] $total]
