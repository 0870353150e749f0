# Low-power revision with gates held open

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Tie the enables of the gates that the pattern names high, by default bank 1 way 2's
set pattern {u_array.g_bank?1?.g_way?2?.u_ram.g_gated.u_clock_gate.u_icg}
if {[info exists ::env(GATE_PATTERN)] && $::env(GATE_PATTERN) ne ""} { set pattern $::env(GATE_PATTERN) }
set net [odb::dbNet_create $block gate_open_high]
set tied 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match $pattern [string map {\\ {}} [$gate getName]]]} continue
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] gate_open_tie_$tied]
    [$tie findITerm H] connect $net
    set enable [$gate findITerm ENA]
    $enable disconnect
    $enable connect $net
    $tie setLocation {*}[$gate getLocation]
    $tie setPlacementStatus PLACED
    puts "gate open: [$gate getName] enable tied high"
    incr tied
}
if {$tied == 0} { error "gate open: no gate matches $pattern" }
puts "gate open: $tied gates held open"
write_def $::env(BROKEN_DEF)
