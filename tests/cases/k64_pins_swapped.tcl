# Swaps two pairs of the derivative's north pins: a new index bit with the other bus's, and two of the base's pins

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre, layer and size of a pin
proc pin_place {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set dbu $::dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [[$box getTechLayer] getName] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

# Swap the places of each pair
foreach {first second} {fl_index[7] ev_req_index[7] fl_data[49] ev_data[8]} {
    lassign [pin_place $first] x1 y1 layer1 width1 height1
    lassign [pin_place $second] x2 y2 layer2 width2 height2
    place_pin -pin_name $first -layer $layer2 -location [list $x2 $y2] -pin_size [list $width2 $height2]
    place_pin -pin_name $second -layer $layer1 -location [list $x1 $y1] -pin_size [list $width1 $height1]
    puts "swapped $first at [format %.3f $x1] um and $second at [format %.3f $x2] um"
}

write_db $::env(BROKEN_DB)
puts "broken floorplan written to $::env(BROKEN_DB)"
