# Issue compare on the routed layout

set block [ord::get_db_block]
set db [ord::get_db]
set issue_ports [get_ports {is0_* is1_*}]
set hit_flops [get_cells {u_alias.group_*_q* u_alias.pair_*_q*}]
if {![llength $issue_ports] || ![llength $hit_flops]} { error "route: the issue compare's ports or flip-flops are missing" }
proc issue_slack {} {
    set path [lindex [find_timing_paths -path_delay max -from $::issue_ports -to $::hit_flops] 0]
    return [get_property $path slack]
}
set before [issue_slack]
set paths [find_timing_paths -path_delay max -from $issue_ports -to $hit_flops -group_path_count $issue_path_count \
    -endpoint_path_count 4 -slack_max $issue_margin]

# Move the RVT cells of the tightest paths to LVT
set swapped 0
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master_name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster]} {
            set master [$db findMaster $faster]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                incr swapped
            }
        }
    }
}

puts [format "route: issue compare, %d cells of %d paths to LVT, slack %.1f ps before, %.1f ps after on the old wires" \
    $swapped [llength $paths] $before [issue_slack]]
