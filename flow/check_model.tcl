# mou timing model against the routed block

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's settings follow the base's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set final $::env(FINAL_DIR)
set corner $::env(CORNER)
set flat_slacks $::env(FLAT_SLACKS)

# Port paths compared, by the ports at the block's edge
set port_groups {
    "issue address in" {is0_addr* is1_addr*}
    "hit way in" {hw0_way* hw1_way*}
    "load data out" {ld0_data* ld1_data*}
    "trap out" {tr_trap*}
    "fill in" {fl_valid fl_index* fl_way* fl_beat* fl_data*}
    "stall out" {is_stall}
    "fill ready out" {fl_ready}
    "APB in" {psel penable pwrite paddr* pwdata*}
    "APB out" {prdata* pready pslverr}
    "core reset in" {rst_n}
    "APB reset in" {presetn}
}

# Hold from the resets is false in the constraints, so these pairs may be untimed on both sides
set untimed_hold {"core reset in" "APB reset in"}

# Worst setup and hold slack over the ports of each group, with the port that sets each
proc group_slacks {groups} {
    set found {}
    foreach {label patterns} $groups {
        set worst {}
        foreach side {max min} {
            set slack ""
            set where ""
            foreach port [get_ports $patterns] {
                set value [get_property $port slack_$side]
                if {$value eq "INF"} continue
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                    set where [get_full_name $port]
                }
            }
            lappend worst $slack $where
        }
        dict set found $label $worst
    }
    return $found
}

# Time the routed block flat, or the model in a wrapper of the same ports
set timing_corners [list $corner $corner]
if {![info exists ::env(MODEL)]} {
    read_db $final/mou.odb
    source $flow_dir/corners.tcl
    read_spef $final/mou.spef
    read_sdc $::env(BUDGETS)
    set channel [open $flat_slacks w]
    puts $channel [group_slacks $port_groups]
    close $channel
    puts [format "model check: %s flat block, worst setup %.1f ps, worst hold %.1f ps, written %s" $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $flat_slacks]
    exit 0
}

# Declare the block's ports on a wrapper that holds one instance of the model
set channel [open $final/mou.v]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations $direction [string trim $range] $name
    }
}
close $channel
set wrapper $::env(WRAPPER)
set channel [open $wrapper w]
puts $channel "module mou_wrapper ([join [lmap {direction range name} $declarations { set name }] {, }]);"
foreach {direction range name} $declarations { puts $channel " $direction $range $name;" }
puts $channel " mou u_mou ([join [lmap {direction range name} $declarations { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

# Link the wrapper against the abstract and the model, with the kit's cells for the port drivers
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT)
source $flow_dir/corners.tcl
read_liberty -corner $corner $::env(MODEL)
read_verilog $wrapper
link_design mou_wrapper

# Time the model under the same budgets, derates included. The model's delay arcs are nominal,
# while its setup and hold arcs already hold the derate.
read_sdc $::env(BUDGETS)
set model [group_slacks $port_groups]

# Compare the two, pair by pair. Allow 10 ps, because the model lumps each port net into a pin load,
# and on the hit-way nets, which run about 140 um into the block, that moves the port driver's delay
# by up to 9 ps.
set channel [open $flat_slacks]
set flat [read $channel]
close $channel
set tolerance 10.0
set failures 0
puts [format "model check: %s, tolerance %.1f ps" $corner $tolerance]
puts [format "model check:   %-18s %-6s %9s %9s %10s  %s" path check flat model "model-flat" "worst port, flat / model"]
foreach {label patterns} $port_groups {
    foreach {side check} {0 setup 2 hold} {
        set flat_slack [lindex [dict get $flat $label] $side]
        set model_slack [lindex [dict get $model $label] $side]
        set ports "[lindex [dict get $flat $label] $side+1] / [lindex [dict get $model $label] $side+1]"
        if {$check eq "hold" && $label in $untimed_hold && $flat_slack eq "" && $model_slack eq ""} {
            puts [format "model check:   %-18s %-6s %9s %9s %10s  untimed in both, as constrained" $label $check - - -]
            continue
        }
        if {$flat_slack eq "" || $model_slack eq ""} {
            puts [format "model check:   %-18s %-6s %9s %9s %10s  %s  FAIL, no timed path" $label $check $flat_slack \
                $model_slack - $ports]
            incr failures
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set verdict [expr {abs($difference) <= $tolerance ? "" : "  FAIL"}]
        if {$verdict ne ""} { incr failures }
        puts [format "model check:   %-18s %-6s %9.1f %9.1f %+10.1f  %s%s" $label $check $flat_slack $model_slack \
            $difference $ports $verdict]
    }
}
if {$failures} {
    puts "model check: FAIL $corner, $failures of [expr {[dict size $port_groups] * 2}] pairs outside $tolerance ps"
    exit 1
}
puts "model check: $corner pass, every pair within $tolerance ps"
