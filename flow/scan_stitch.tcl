# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm ""
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} { set iterm $input; break }
            }
            if {$iterm eq ""} { return "" }
        } else {
            return ""
        }
    }
    return ""
}

# Net on a cell's output, made if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cell and buffers that only fed a port that now reads a chain
proc drop_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { drop_dangling $input }
    }
    odb::dbNet_destroy $net
}

# Scan flops by clock domain; a synchronizer's two stages travel as one unit
set scan_net_count 0
set units {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $domain]} {
        error "scan stitch: [$inst getName] is clocked from '$domain', which has no chains"
    }
    dict set domain_of [$inst getName] $domain
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $domain_of $name]} continue
    if {[string match *stage2_q* $name]} {
        set first [$block findInst [string map {stage2_q stage1_q} $name]]
        if {$first ne "NULL" && [dict exists $domain_of [$first getName]]} continue
    }
    set members [list $inst]
    if {[string match *stage1_q* $name]} {
        set second [$block findInst [string map {stage1_q stage2_q} $name]]
        if {$second eq "NULL"} { error "scan stitch: $name has no second stage" }
        lappend members $second
    }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domain_of $name] [list $x $y $members]
}

# Die bands, walked east to west and back, so that each chain starts and ends near the east edge
set die [$block getDieArea]
set die_height [expr {[$die yMax] - [$die yMin]}]
set chain_index 0
dict for {domain chains} $scan_chains {
    set ports [dict get $scan_port_of_chain $domain]
    set domain_units [dict get $units $domain]
    set bands [expr {2 * $chains}]
    set ordered {}
    foreach unit $domain_units {
        lassign $unit x y
        set band [expr {min($bands - 1, int(($y - [$die yMin]) * $bands / $die_height))}]
        set key [expr {$band % 2 ? $x : -$x}]
        lappend ordered [list $band $key [lindex $unit 2]]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set flops 0
    foreach unit $ordered { incr flops [llength [lindex $unit 2]] }

    # Cut the walk into chains of even length
    set chain 0
    set count 0
    set members {}
    foreach unit $ordered {
        lappend members {*}[lindex $unit 2]
        incr count [llength [lindex $unit 2]]
        if {$count >= round(($chain + 1) * double($flops) / $chains) && $chain < $chains - 1} {
            dict set chain_members $domain $chain $members
            set members {}
            incr chain
        }
    }
    dict set chain_members $domain $chain $members

    # Wire each chain from its scan_in to its scan_out
    dict for {chain flops_in_chain} [dict get $chain_members $domain] {
        set port [lindex $ports $chain]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$port"]
            $scan_in connect $net
        }
        foreach flop $flops_in_chain {
            [$flop findITerm SI] connect $net
            set net [output_net $flop QN]
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL"} { drop_dangling $old }
        $scan_out connect $net
        puts "scan stitch: $domain chain $chain on port $port, [llength $flops_in_chain] flops"
    }
}
