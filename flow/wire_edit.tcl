# Edits of routed wires by their operations: a wire is saved as a list of operations, rebuilt from
# such a list, and vias are dropped from it by place. The router writes each segment and each via as
# a path of its own, so a list is a sequence of paths without junctions.

# Operations of a net's wire, each a list: PATH layer type, POINT id x y, POINT_EXT id x y ext,
# TECH_VIA id name, VIA id name, RECT x0 y0 x1 y1. Other operations stop the script.
proc save_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set id [$decoder getJunctionId]
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend ops [list POINT $id {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend ops [list TECH_VIA $id [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend ops [list VIA $id [[$decoder getVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend ops [list RECT {*}[$decoder getRect]]
        } else {
            error "wire_edit: [$net getName] has a wire operation ($op) that the edit does not take"
        }
    }
    return $ops
}

# Replace a net's wire by the one that the operations describe
proc build_wire {net ops} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set old [$net getWire]
    if {$old ne "NULL"} { odb::dbWire_destroy $old }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
        set values [lassign $op kind]
        switch -- $kind {
            PATH { lassign $values layer type; $encoder newPath [$tech findLayer $layer] $type }
            POINT { lassign $values id x y; $encoder addPoint $x $y }
            POINT_EXT { lassign $values id x y ext; $encoder addPoint $x $y $ext }
            TECH_VIA { lassign $values id name; $encoder addTechVia [$tech findVia $name] }
            VIA { lassign $values id name; $encoder addVia [$block findVia $name] }
            RECT { lassign $values x0 y0 x1 y1; $encoder addRect $x0 $y0 $x1 $y1 }
            default { error "wire_edit: operation $kind cannot be rebuilt" }
        }
    }
    $encoder end
}

# Paths of an operation list, each from its PATH to the next
proc wire_paths {ops} {
    set paths {}
    set current {}
    foreach op $ops {
        if {[lindex $op 0] eq "PATH" && [llength $current]} {
            lappend paths $current
            set current {}
        }
        lappend current $op
    }
    if {[llength $current]} { lappend paths $current }
    return $paths
}

# A path that is one via at one point: {name x y}, or empty
proc lone_via {path} {
    if {[llength $path] == 3 && [lindex $path 1 0] eq "POINT" && [lindex $path 2 0] eq "TECH_VIA"} {
        return [list [lindex $path 2 2] [lindex $path 1 2] [lindex $path 1 3]]
    }
    return {}
}

# Drop from ops each lone via that stands within reach (database units, in x and y) of a via of the same
# kind in others; returns the kept operations and the count dropped
proc drop_near_vias {ops others reach} {
    set near {}
    foreach path [wire_paths $others] {
        set via [lone_via $path]
        if {[llength $via]} { lappend near $via }
    }
    set kept {}
    set dropped 0
    foreach path [wire_paths $ops] {
        set via [lone_via $path]
        set drop 0
        if {[llength $via]} {
            lassign $via name x y
            foreach other $near {
                lassign $other other_name other_x other_y
                if {$other_name eq $name && abs($other_x - $x) <= $reach && abs($other_y - $y) <= $reach} { set drop 1; break }
            }
        }
        if {$drop} { incr dropped; continue }
        lappend kept {*}$path
    }
    return [list $kept $dropped]
}

# Highest routing level that a net's wire reaches, 0 without a wire
proc wire_top_level {net} {
    set top 0
    foreach op [save_wire $net] {
        switch -- [lindex $op 0] {
            PATH { set level [[[[ord::get_db] getTech] findLayer [lindex $op 1]] getRoutingLevel] }
            TECH_VIA { set level [[[[[ord::get_db] getTech] findVia [lindex $op 2]] getTopLayer] getRoutingLevel] }
            default { continue }
        }
        if {$level > $top} { set top $level }
    }
    return $top
}
