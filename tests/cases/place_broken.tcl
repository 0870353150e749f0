# Breaks the placed design: two data macros overlap and one scan flop loses its supply.

set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
read_db $::env(SOURCE_DB)
source $flow_dir/libraries.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Move bank 1 way 0 onto bank 0 way 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[regexp {g_bank\\?\[0\\?\].*g_way\\?\[1\\?\]} [$inst getName]]} { set target [$inst getLocation] }
    if {[regexp {g_bank\\?\[1\\?\].*g_way\\?\[0\\?\]} [$inst getName]]} { set moved $inst }
}
$moved setPlacementStatus PLACED
$moved setLocation {*}$target
$moved setPlacementStatus FIRM

# Take one scan flop off VDD
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
source $flow_dir/check_place.tcl
puts "place check: the broken design passed"
