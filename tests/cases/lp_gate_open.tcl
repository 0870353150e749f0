# Low-power revision with one data macro's gate held open

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Tie the enable of bank 1 way 2's gate high
set gate [$block findInst {u_array.g_bank[1].g_way[2].u_ram.g_gated.u_clock_gate.u_icg}]
if {$gate eq "NULL"} { error "gate open: no gate of bank 1 way 2" }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] gate_open_tie]
set net [odb::dbNet_create $block gate_open_high]
[$tie findITerm H] connect $net
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect $net
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
puts "gate open: [$gate getName] enable tied high"
write_def $::env(BROKEN_DEF)
