# Spare cells: shared queries

# Registers, clock gates, latches and ties end a cone
proc spare_is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]
}

# Combinational cells in the fan-in cones of the given input pins, back to registers, macros and ports
proc spare_cone {sinks} {
    set cone [dict create]
    set queue $sinks
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[dict exists $cone [$inst getName]] || [spare_is_boundary $inst]} continue
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    return [dict values $cone]
}

# Data pins of the matching registers and macro pins, and the inputs of the cells that drive the matching output ports
proc spare_sinks {block register_patterns port_patterns macro_pins} {
    set sinks {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {"[$master getName]/[[$iterm getMTerm] getName]" in $macro_pins} { lappend sinks $iterm }
            }
            continue
        }
        if {![regexp {^(SDF|DFF)} [$master getName]]} continue
        foreach pattern $register_patterns {
            if {[string match $pattern $name]} {
                lappend sinks [$inst findITerm D]
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pattern $port_patterns {
            if {![string match $pattern [$bterm getName]]} continue
            set net [$bterm getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend sinks $input }
                }
            }
        }
    }
    return $sinks
}

# Cells of each unit that late changes touch, by the unit's query in the settings
proc spare_hot_cells {block} {
    set cells [dict create]
    dict for {unit query} $::spare_hot_units {
        set sinks [spare_sinks $block [dict get $query registers] [dict get $query ports] [dict get $query macro_pins]]
        if {![llength $sinks]} { error "spares: the query of $unit finds no pins" }
        set cone [spare_cone $sinks]
        foreach iterm $sinks {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} { lappend cone $inst }
        }
        dict set cells $unit [lsort -unique $cone]
    }
    return $cells
}

# Function of a spare, from its master: the name without drive and threshold
proc spare_kind {master_name} {
    regsub {(x[0-9p]+)?_ASAP7_75t_\w+$} $master_name {} kind
    return $kind
}
