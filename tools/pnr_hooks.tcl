# laypnr hooks of the layout stages

# Keep nets on a range of routing layers. OpenROAD's global router takes one range for each kind of net.
proc keep_nets_on_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}

# Count the faults of the routed wiring: opens, dead ends, rings and loose joints
proc count_wiring_faults {} {
    return [check_wiring -verbose]
}
