# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Port that reaches a pin through buffers and inverters alone, or an empty string
proc port_behind {iterm} {
    for {set hops 0} {$hops < 16} {incr hops} {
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
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return "" }
        set iterm ""
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# scan_en drives every test enable
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

# Swap every DFFHQN for its SDFH twin, but the first stage of a reset synchronizer
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
    set name [$inst getName]
    if {[string match *stage1_q* $name] && [port_behind [$inst findITerm D]] in {rst_n presetn}} {
        lappend kept $name
        continue
    }
    set twin_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$twin_master eq "NULL"} { error "scan swap: no scan twin for $master" }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $twin_master $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_en_net
    incr swapped
}
if {[llength $kept] != 2} {
    error "scan swap: expected the first stages of two reset synchronizers, found {$kept}"
}
puts "scan swap: $swapped flops swapped, kept plain: $kept"
