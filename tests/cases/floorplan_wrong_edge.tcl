# Breaks the placed floorplan: is0_valid goes to the east edge and bank 0 way 0 loses its mirror.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Move one issue pin to the east edge
set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name is0_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $y] -force_to_die_boundary

# Turn the first mirrored data macro back to R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_bank\\?\[0\\?\].*g_way\\?\[0\\?\]} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(BROKEN_DB)
puts "broken floorplan written to $::env(BROKEN_DB)"
