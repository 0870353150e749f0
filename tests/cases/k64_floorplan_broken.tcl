# Breaks the derivative's placed floorplan: the core loses 10 um of width and fl_valid goes to the south edge.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Narrow the core, which breaks its ratio
set core [$block getCoreArea]
set narrowed [odb::Rect]
$narrowed init [$core xMin] [$core yMin] [expr {[$core xMax] - 10 * $dbu}] [$core yMax]
$block setCoreArea $narrowed

# Move one fill pin to the south edge
set x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
place_pin -pin_name fl_valid -layer M5 -location [list $x 0] -force_to_die_boundary

write_db $::env(BROKEN_DB)
puts "broken floorplan written to $::env(BROKEN_DB)"
