# mou macro clock report

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set corner $::env(CORNER)

# Read the layout at one corner, with its parasitics where it has them and the placement's estimate if not
set timing_corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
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
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Arrivals at the core clock's register pins
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
lassign [spread $arrivals] register_low register_high register_mean
puts [format "macro clock: %s registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $corner [llength $arrivals] \
    $register_low $register_high $register_mean]

# Arrival and slew at each kind of macro's clock pins, and their arrival against the registers' mean
foreach master $macro_masters {
    set arrivals {}
    set slews {}
    set worst_pin ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
            set pin [get_pins [$iterm getName]]
            lappend arrivals [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            if {![llength $slews] || $slew > [tcl::mathfunc::max {*}$slews]} { set worst_pin [get_full_name $pin] }
            lappend slews $slew
        }
    }
    if {![llength $arrivals]} { error "macro clock: no clock pin of $master" }
    # Hold every macro clock pin to a slew limit at this corner, where one is given
    if {[info exists ::env(MACRO_CLOCK_SLEW_LIMIT)] && $::env(MACRO_CLOCK_SLEW_LIMIT) ne ""} {
        foreach iterm_slew $slews iterm_arrival $arrivals {
            if {$iterm_slew > $::env(MACRO_CLOCK_SLEW_LIMIT)} { incr ::slew_misses }
        }
    }
    lassign [spread $arrivals] low high mean
    puts [format "macro clock: %s %s %d pins, arrival %.1f to %.1f ps, %+.1f to %+.1f ps from the registers' mean, slew at most %.1f ps at %s" \
        $corner $master [llength $arrivals] $low $high [expr {$low - $register_mean}] [expr {$high - $register_mean}] \
        [tcl::mathfunc::max {*}$slews] $worst_pin]
}

# Hold buffers in each pin channel and in the band within 10 um of its mouth
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $macro_masters 0]} { lappend rams [$inst getBBox] }
}
set rams [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $rams]
set channels {}
foreach {left right} $rams {
    if {[$right xMin] > [$left xMax]} { lappend channels [list [$left xMax] [$right xMin] [$left yMin] [$left yMax]] }
}
set in_channel [lrepeat [llength $channels] 0]
set at_mouth [lrepeat [llength $channels] 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach channel $channels {
        lassign $channel x0 x1 y0 y1
        if {$x >= $x0 && $x < $x1} {
            if {$y >= $y0 && $y < $y1} { lset in_channel $index [expr {[lindex $in_channel $index] + 1}] }
            if {$y < $y0 && $y >= $y0 - 10 * $dbu || $y >= $y1 && $y < $y1 + 10 * $dbu} {
                lset at_mouth $index [expr {[lindex $at_mouth $index] + 1}]
            }
        }
        incr index
    }
}
puts "macro clock: hold buffers $total, in pin channels 0 to [expr {[llength $channels] - 1}]: {$in_channel}, within 10 um of their mouths: {$at_mouth}"

# Fail where a clock pin's slew is over the limit
if {[info exists ::env(MACRO_CLOCK_SLEW_LIMIT)] && $::env(MACRO_CLOCK_SLEW_LIMIT) ne ""} {
    if {[info exists ::slew_misses]} {
        puts [format "macro clock: MISS %d macro clock pins over %.1f ps of slew at %s" $::slew_misses $::env(MACRO_CLOCK_SLEW_LIMIT) $corner]
        exit 1
    }
    puts [format "macro clock: every macro clock pin within %.1f ps of slew at %s" $::env(MACRO_CLOCK_SLEW_LIMIT) $corner]
}
