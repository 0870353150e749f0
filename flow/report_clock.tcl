# mou clock report

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit 350.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} { set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS) }

# Read the layout at one corner, as sign-off times it
set timing_corners [list $corner [dict get {slow SS fast FF} $corner]]
read_db $::env(REPORT_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Time the design once, so that the pin properties below hold arrivals and slews
sta::worst_slack_cmd max
set failures {}

# Insertion delay to every register and macro clock pin
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} { lappend macro_clock_pins [get_pins [$iterm getName]] }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $macro_clock_pins {
        if {$name in [lmap found [get_property $pin clocks] { get_name $found }] && $pin ni $pins} { lappend pins $pin }
    }
    set early {}
    set late {}
    set worst_pin ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
        lappend late $arrival
        if {$worst_pin eq "" || $arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
        }
    }
    set macros [llength [lsearch -all -regexp [lmap pin $pins { get_full_name $pin }] {u_macro/}]]
    puts [format "clock: %s %s %s insertion %.1f to %.1f ps at %d pins (%d of macros), latest %s" \
        $mode $corner $name [tcl::mathfunc::min {*}$early] $worst [llength $pins] $macros $worst_pin]
    if {$corner eq "slow" && $worst > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps at %s is over %.1f ps" $name $worst $worst_pin $insertion_limit]
    }
}

# Registers and macros reached from a net through logic, forward to their inputs or back to their outputs
proc registers_from {net direction} {
    set found {}
    set seen [dict create [$net getName] 1]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                set next [$other getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]] || [$next getSigType] ne "SIGNAL"} continue
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
    }
    return [dict values $found]
}

# Spread of the registers on port paths, which the port budgets count from
set block [ord::get_db_block]
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk scan_en scan_mode} || [$bterm getSigType] ne "SIGNAL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach inst [registers_from $net $direction] { dict set port_cells [$inst getName] 1 }
}
set port_registers {}
foreach name [dict keys $port_cells] {
    foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach clock_pin [dict values $port_registers] {
        if {$name ni [lmap found [get_property $clock_pin clocks] { get_name $found }]} continue
        lappend arrivals [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    }
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set farthest [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - $mean)} }]]
    puts [format "clock: %s %s %s port registers %d, arrival %.1f to %.1f ps, mean %.1f ps, farthest %.1f ps from it" \
        $mode $corner $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        $mean $farthest]
}

# Slew at every pin of the clock network, judged where the constraints limit it
set channel [open $::env(SDC)]
set sdc_text [read $channel]
close $channel
set slew_limit ""
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> slew_limit
    }
}
set worst_slew 0.0
set worst_slew_pin ""
set over 0
set network_pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        incr network_pins
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} { incr over }
    }
}
if {$slew_limit eq ""} {
    puts [format "clock: %s %s slew at most %.1f ps at %d clock network pins (%s); the constraints set no clock-path limit" \
        $mode $corner $worst_slew $network_pins $worst_slew_pin]
} else {
    puts [format "clock: %s %s slew at most %.1f ps at %d clock network pins (%s), limit %s ps, %d over" \
        $mode $corner $worst_slew $network_pins $worst_slew_pin $slew_limit $over]
    if {$over} { lappend failures "$over clock network pins over the slew limit of $slew_limit ps" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "clock: FAIL $mode $corner $failure" }
    exit 1
}
puts "clock: $mode $corner pass"
