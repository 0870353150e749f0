# mou flow settings of the low-power revision, read after the base's (specification, Low-power revision)

# Clock tree: every macro clock pin behind its own gate, fed one level above the nearest leaf. The gate
# stands beside that leaf's parent and drives the pin's own buffer at the pin. With the buffer beside the
# leaf, as in the base, the two data macros farthest from their leaf had 71.5 ps of slew at TT against the
# limit of 60. An ICGx4 drives the wire to the pin: with an ICGx2 the farthest pins arrived 12 ps later at
# SS and the issue paths lost 21 ps (low-power revision's run record, Gates in the tree).
set macro_clock_gates 1
set macro_clock_place pin
set macro_gate_master ICGx4_ASAP7_75t_SL

# Spare cells of the base's plan, placed after the routed repair, as the speed grade does. Placed after
# global placement, as in the base, the bank arbitration's islands missed their 30 um limit by up to
# 5.0 um for 13 rare kinds and the alias file's by up to 1.4 um for 6 (low-power revision's run record,
# Spare cells).
set spares_after_repair 1

proc grade_routed_repair {} {
    uplevel #0 [list source $::flow_dir/spares.tcl]
}

# Pins where the base has them, since the revision takes its slot on the spine
set pin_source build/mou/final/mou.def

proc grade_after_grid {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $::pin_source]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "floorplan: no PINS in $::pin_source" }
    set placed 0
    foreach entry [split [string map {"\n" " "} $section] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
                $entry -> layer x0 y0 x1 y1 status x y]} {
            error "floorplan: pin $name in $::pin_source does not parse"
        }
        set name [string map {"\\" ""} $name]
        if {[$block findBTerm $name] eq "NULL"} { error "floorplan: pin $name of $::pin_source is not a port" }
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        }
        incr placed
    }
    set ports 0
    foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr ports } }
    if {$placed != $ports} { error "floorplan: $placed pins from $::pin_source for $ports ports" }
    puts "floorplan: $placed pins placed as in $::pin_source"
}
