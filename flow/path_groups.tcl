# mou path groups and their selections

# Stop on a pattern that matches nothing, which would otherwise widen the selection to every path
proc matched {group what objects} {
    if {![llength $objects]} {
        puts "groups: FAIL $group, $what matches nothing"
        exit 1
    }
    return $objects
}

# Find the objects of the groups
set hit_pattern {u_alias.group_*_q*}
if {[info exists ::env(GROUPS_HIT_FLOPS)]} { set hit_pattern $::env(GROUPS_HIT_FLOPS) }
set hit_flops [matched issue-to-hit "hit flip-flop pattern $hit_pattern" [get_cells -quiet $hit_pattern]]
set macros [matched into-macros "masters $macro_masters" \
    [get_cells -quiet -filter [join [lmap macro $macro_masters { format "ref_name == %s" $macro }] " || "] *]]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend macro_inputs $pin }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ni $macro_masters} { lappend flops $cell }
}
set issue_ports [matched issue-to-hit "is0_* is1_*" [get_ports -quiet {is0_* is1_*}]]
set trap_ports [matched hit-to-trap "tr_trap*" [get_ports -quiet tr_trap*]]
set commit_ports [matched commit-to-flags "cm_*" [get_ports -quiet cm_*]]
set load_ports [matched load-data-out "ld0_* ld1_*" [get_ports -quiet {ld0_* ld1_*}]]
set core_clock [matched crossings "clock clk" [get_clocks -quiet clk]]
set apb_clock [matched apb "clock pclk" [get_clocks -quiet pclk]]
matched into-macros "macro data pins" $macro_inputs
matched out-of-macros "macro outputs" $macro_outputs
matched commit-to-flags "flip-flops" $flops
set hit_ports [matched hit-to-gates "hw0_* hw1_* cm_*" [get_ports -quiet {hw0_* hw1_* cm_*}]]
set gate_enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match */ENA [get_full_name $pin]]} { lappend gate_enables $pin }
    }
}
matched hit-to-gates "clock-gate enables" $gate_enables
set hit_names {}
foreach cell $hit_flops { dict set hit_names [get_full_name $cell] 1 }
set other_flops {}
foreach cell $flops {
    if {![dict exists $hit_names [get_full_name $cell]]} { lappend other_flops $cell }
}
set hitway_ports [matched hit-to-flags "hw0_* hw1_*" [get_ports -quiet {hw0_* hw1_*}]]

# List the groups by name, the selections whose worst path counts, and whether none may be timed
set groups [list \
    issue-to-hit    [list [list -from $issue_ports -to $hit_flops]] 0 \
    issue-to-buffer [list [list -from $issue_ports -to $other_flops]] 0 \
    hit-to-trap     [list [list -from $hit_flops -to $trap_ports]] 0 \
    commit-to-flags [list [list -from $commit_ports -to $flops]] 0 \
    hit-to-flags    [list [list -from $hitway_ports -to $flops]] 0 \
    hit-to-gates    [list [list -from $hit_ports -to $gate_enables]] 0 \
    into-macros     [list [list -to $macro_inputs]] 0 \
    out-of-macros   [list [list -through $macro_outputs]] 0 \
    load-data-out   [list [list -to $load_ports]] 0 \
    apb             [list [list -from $apb_clock -to $apb_clock]] 0 \
    crossings       [list [list -from $core_clock -to $apb_clock] [list -from $apb_clock -to $core_clock]] 1]

# Where the macro clocks are gated, the enables that the macros sampled are checked at the gates
set macro_gate_enables {}
foreach pin $gate_enables {
    if {[string match *.g_gated.* [get_full_name $pin]]} { lappend macro_gate_enables $pin }
}
if {[llength $macro_gate_enables]} { lappend groups into-macro-gates [list [list -to $macro_gate_enables]] 0 }

# A level's settings may add groups of ports, timed from those that are inputs and to those that are outputs
if {[info exists port_groups]} {
    foreach {group patterns} $port_groups {
        set inputs [get_ports -quiet -filter "direction == input" $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        matched $group "ports $patterns" [concat $inputs $outputs]
        set selections {}
        if {[llength $inputs]} { lappend selections [list -from $inputs] }
        if {[llength $outputs]} { lappend selections [list -to $outputs] }
        lappend groups $group $selections 0
    }
}
lappend groups all [list {}] 0
