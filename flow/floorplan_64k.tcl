# mou floorplan of the 64 KB derivative

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# The derivative's settings follow the base's (specification, 64 KB derivative)
if {![info exists ::env(FLOW_SETTINGS)] || $::env(FLOW_SETTINGS) eq ""} { error "floorplan: no settings of the derivative" }
source $::env(FLOW_SETTINGS)
set results $::env(RESULTS_DIR)

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design mou
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found; break }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# Area of the netlist, for the outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the netlist: the most rows whose core, twice as wide as tall, stays within the
# starting utilization, and the sites nearest twice that height
set netlist_area [expr {$cell_area + $macro_area}]
set rows [expr {int(floor(sqrt($netlist_area / $start_utilization / $core_aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_aspect * $core_height / $site_width))}]
while {$sites * $site_width * $core_height > $netlist_area / $start_utilization} { incr sites -1 }
set core_width [expr {$sites * $site_width}]
if {[info exists core_area_limit] && $core_width * $core_height > $core_area_limit} {
    error [format "floorplan: the netlist needs a core of %.0f um2 at %.0f%%, the limit is %.0f um2" \
        [expr {$core_width * $core_height}] [expr {100 * $start_utilization}] $core_area_limit]
}
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.2f%%, width less twice height %.3f um" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * $netlist_area / ($core_width * $core_height)}] [expr {$core_width - 2 * $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2" [lindex $die 2] [lindex $die 3] [expr {[lindex $die 2] * [lindex $die 3]}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by master and parse their places in the array
set rams {}
set regfiles {}
set ram_count 0
set regfile_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match fakeram_* $master]} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank] || ![regexp {g_way\w*\\?\[(\d+)\\?\]} $name -> way]} {
            error "floorplan: no bank and way in $name"
        }
        dict set rams $bank $way $inst
        set ram_master [$inst getMaster]
        incr ram_count
    } elseif {[string match fakeregfile_* $master]} {
        if {![regexp {g_copy\\?\[(\d+)\\?\]} $name -> copy] || ![regexp {u_(low|high)} $name -> half]} {
            error "floorplan: no copy and half in $name"
        }
        dict set regfiles $copy $half $inst
        set regfile_master [$inst getMaster]
        incr regfile_count
    }
}
if {$ram_count != 16 || $regfile_count != 6} {
    error "floorplan: found $ram_count data macros and $regfile_count store-data macros, expected 16 and 6"
}

# Macro sizes
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
lassign $core core_llx core_lly core_urx core_ury
set m4_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]

# The row spans the core, pairs back to back, and the eight pin channels share the width that the
# macros leave
set channel [expr {floor(($core_width - 16 * $ram_width) / 8 / $site_width) * $site_width}]
if {$channel < $pin_channel} {
    error [format "floorplan: the row leaves %.2f um pin channels, at least %.2f um are needed" $channel $pin_channel]
}
set pair_pitch [expr {2 * $ram_width + $channel}]
set row_x0 [expr {$core_llx + round(($core_width - 8 * $pair_pitch) / 2 / $site_width) * $site_width}]

# Row against the north or the south core edge, snapped to the M4 pitch so that the left-edge pins sit
# on tracks. In R0 a macro's read data is at the foot of its pin edge and its address, controls and
# clock at the head, and the settings say which end faces the band.
switch $macro_row {
    north {
        set row_y [expr {floor(($core_ury - $ram_height) / $m4_pitch) * $m4_pitch}]
        set band [list $core_lly [expr {$row_y - $macro_halo}]]
        set head_south 1
    }
    south {
        set row_y [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]
        set band [list [expr {$row_y + $ram_height + $macro_halo}] $core_ury]
        set head_south 0
    }
    default { error "floorplan: macro row $macro_row is neither north nor south" }
}
if {$macro_address_side ni {band edge}} { error "floorplan: macro address side $macro_address_side is neither band nor edge" }
set orients [expr {$head_south == ($macro_address_side eq "band") ? {R180 MX} : {MY R0}}]
puts [format "floorplan: data macros in one row at y %.3f um, %.2f um pin channels, band y %.2f to %.2f um" \
    $row_y $channel {*}$band]

# Pairs in bank order, ways 0 and 1 then 2 and 3, the left macro mirrored so that both pin edges face
# the channel between them
set channel_centres {}
set pair 0
foreach bank [lsort -integer [dict keys $rams]] {
    foreach {left right} {0 1 2 3} {
        set left_x [expr {$row_x0 + $pair * $pair_pitch}]
        set right_x [expr {$left_x + $ram_width + $channel}]
        lappend channel_centres [expr {$left_x + $ram_width + $channel / 2}]
        foreach way [list $left $right] x [list $left_x $right_x] orient $orients {
            set inst [dict get $rams $bank $way]
            place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
            $inst setPlacementStatus FIRM
        }
        incr pair
    }
}

# Store data in the band, three stacks side by side from the settings' share of the core width, each
# copy's low and high macros stacked without a gap with its pin channel to the west, pins facing the
# store buffer. The stacks stand against the row's halo or against the band's core edge.
set regfile_pitch [expr {$regfile_width + $pin_channel}]
set stack_x [expr {round(($core_llx + $store_data_x * $core_width + $pin_channel) / $site_width) * $site_width}]
lassign $band band_lly band_ury
set north_stack [expr {($macro_row eq "north") == ($store_data_side eq "row")}]
if {$north_stack} {
    set stack_y [expr {floor(($band_ury - 2 * $regfile_height) / $m4_pitch) * $m4_pitch}]
} else {
    set stack_y [expr {ceil($band_lly / $m4_pitch) * $m4_pitch}]
}
# Stacks against the row must leave the channel mouths open. One that stood in front of a mouth cut
# the channel's first row off the supply grid.
set stacks_x0 [expr {$stack_x - $pin_channel - $macro_halo}]
set stacks_x1 [expr {$stack_x + [dict size $regfiles] * $regfile_pitch - $pin_channel + $macro_halo}]
if {$store_data_side eq "row"} {
    set index 0
    foreach centre $channel_centres {
        if {$stacks_x0 < $centre + $channel / 2 && $centre - $channel / 2 < $stacks_x1} {
            error [format "floorplan: the store-data stacks, x %.2f to %.2f um, stand in front of pin channel %d" \
                $stacks_x0 $stacks_x1 $index]
        }
        incr index
    }
}
dict for {copy halves} $regfiles {
    set x [expr {$stack_x + $copy * $regfile_pitch}]
    foreach {half offset} [list low 0 high $regfile_height] {
        set inst [dict get $halves $half]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$stack_y + $offset}]] -orientation R0
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "floorplan: %-48s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages at both ends of every pin channel, and an apron in front of each mouth where the
# settings give one
set row_top [expr {$row_y + $ram_height}]
set mouths 0
foreach centre $channel_centres {
    set x0 [expr {$centre - $channel / 2}]
    set x1 [expr {$centre + $channel / 2}]
    set boxes [list $row_y [expr {$row_y + $mouth_depth}] [expr {$row_top - $mouth_depth}] $row_top]
    if {$mouth_apron > 0} {
        if {$macro_row eq "north"} {
            lappend boxes [expr {$row_y - $mouth_apron}] $row_y
        } else {
            lappend boxes $row_top [expr {$row_top + $mouth_apron}]
        }
    }
    foreach {y0 y1} $boxes {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        incr mouths
    }
}
puts "floorplan: $mouths soft blockages at the pin channels"

# Pins of the base, by edge in their order along it
set channel_file [open $pin_source]
set text [read $channel_file]
close $channel_file
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> source_width source_height]} {
    error "floorplan: no DIEAREA in $pin_source"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "floorplan: no PINS in $pin_source" }
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set scale_x [expr {$die_width * $dbu / $source_width}]
set scale_y [expr {$die_height * $dbu / $source_height}]
puts [format "floorplan: pins scaled by %.4f along the south and north edges, %.4f along the west and east" $scale_x $scale_y]
set on_edge {left {} right {} bottom {} top {}}
set base_pins {}
foreach entry [split [string map {"\n" " "} $section] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
            $entry -> layer x0 y0 x1 y1 status x y]} {
        error "floorplan: pin $name in $pin_source does not parse"
    }
    set name [string map {"\\" ""} $name]
    if {[$block findBTerm $name] eq "NULL"} { error "floorplan: pin $name of $pin_source is not a port" }
    if {$x + $x0 <= 0} {
        set edge left
    } elseif {$x + $x1 >= $source_width} {
        set edge right
    } elseif {$y + $y0 <= 0} {
        set edge bottom
    } elseif {$y + $y1 >= $source_height} {
        set edge top
    } else {
        error "floorplan: pin $name of $pin_source is on no edge"
    }
    set size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    dict lappend on_edge $edge [list $name $layer $x $y $size $status]
    dict set base_pins $name $edge
}
dict for {edge pins} $on_edge {
    set along [expr {$edge in {left right} ? 3 : 2}]
    dict set on_edge $edge [lsort -real -index $along $pins]
}

# A port that the base lacks is a new top bit of a bus, and goes next to the bit below it
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $base_pins $name]} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] || ![dict exists $base_pins "$bus\[[expr {$bit - 1}]\]"]} {
        error "floorplan: port $name is not in $pin_source and is no new bit of a bus there"
    }
    set neighbour "$bus\[[expr {$bit - 1}]\]"
    set edge [dict get $base_pins $neighbour]
    set pins [dict get $on_edge $edge]
    set index [lsearch -index 0 -exact $pins $neighbour]
    set pin [lreplace [lindex $pins $index] 0 0 $name]
    dict set on_edge $edge [linsert $pins [expr {$index + 1}] $pin]
    dict set base_pins $name $edge
    puts "floorplan: new pin $name beside $neighbour on the $edge edge"
}

# Keep each run of pins that the scale would crowd at the minimum spacing, centred on its scaled places
# (pool adjacent violators), and between the bounds
proc spread_run {positions spacing low high} {
    set count [llength $positions]
    set blocks {}
    set index 0
    foreach position $positions {
        lappend blocks [list [expr {$position - $index * $spacing}] 1]
        while {[llength $blocks] > 1 && [lindex $blocks end-1 0] > [lindex $blocks end 0]} {
            lassign [lindex $blocks end-1] mean_a count_a
            lassign [lindex $blocks end] mean_b count_b
            set blocks [lreplace $blocks end-1 end \
                [list [expr {($mean_a * $count_a + $mean_b * $count_b) / ($count_a + $count_b)}] [expr {$count_a + $count_b}]]]
        }
        incr index
    }
    set spread {}
    set index 0
    foreach block $blocks {
        lassign $block mean members
        for {set member 0} {$member < $members} {incr member} {
            lappend spread [expr {$mean + $index * $spacing}]
            incr index
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        lset spread $index [expr {max([lindex $spread $index], $low + $index * $spacing)}]
    }
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        lset spread $index [expr {min([lindex $spread $index], $high - ($count - 1 - $index) * $spacing)}]
    }
    return $spread
}

# The west and east edges take their pins beside the band only: a run that the scale would put beside
# the macro row is moved into the band's reach, and closed up where it is longer than that reach.
# The north edge's pins stand where the base's order scales them, unless the settings give the pin
# channels, west to east, that take them.
if {![info exists north_pin_channels]} { set north_pin_channels {} }
if {$north_pin_channels ne [lsort -integer -increasing -unique $north_pin_channels]} {
    error "floorplan: the north pin channels {$north_pin_channels} are not in order from west to east"
}
set placed 0
set corner_distance [expr {round($pin_corner_avoidance * $dbu)}]
dict for {edge pins} $on_edge {
    set along [expr {$edge in {left right} ? 3 : 2}]
    set layers [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    if {[llength $layers] != 1} { error "floorplan: the $edge edge has pins on {$layers}" }
    set pitch [[[$db getTech] findLayer [lindex $layers 0]] getPitch]
    set scale [expr {$edge in {left right} ? $scale_y : $scale_x}]
    set length [expr {round(($edge in {left right} ? $die_height : $die_width) * $dbu)}]
    set low_bound $corner_distance
    set high_bound [expr {$length - $corner_distance}]
    if {$edge in {left right}} {
        set low_bound [expr {max($low_bound, round([lindex $band 0] * $dbu))}]
        set high_bound [expr {min($high_bound, round([lindex $band 1] * $dbu))}]
    }

    # The base's pins sit on the tracks, which start from the die's corner in both layouts
    set offset [expr {[lindex $pins 0 $along] % $pitch}]
    set scaled [lmap pin $pins { expr {[lindex $pin $along] * $scale} }]

    # Where the settings name pin channels for the north edge, its pins are dealt out in their order
    # into one run over each channel, evenly across the channel's width
    if {$edge eq "top" && [llength $north_pin_channels]} {
        set count [llength $pins]
        set runs [llength $north_pin_channels]
        set scaled {}
        set start 0
        set run 0
        foreach index $north_pin_channels {
            if {$index < 0 || $index >= [llength $channel_centres]} { error "floorplan: no pin channel $index for the north pins" }
            set end [expr {int(round(double($count) * ($run + 1) / $runs))}]
            set members [expr {$end - $start}]
            set west [expr {[lindex $channel_centres $index] - $channel / 2}]
            for {set member 0} {$member < $members} {incr member} {
                lappend scaled [expr {($west + ($member + 0.5) * $channel / $members) * $dbu}]
            }
            puts [format "floorplan: north pins %s to %s over pin channel %d, x %.2f to %.2f um" \
                [lindex $pins $start 0] [lindex $pins [expr {$end - 1}] 0] $index $west [expr {$west + $channel}]]
            set start $end
            incr run
        }
    }
    set first [lindex $scaled 0]
    set span [expr {[lindex $scaled end] - $first}]
    set room [expr {$high_bound - $low_bound}]
    if {$span > $room} {
        set scaled [lmap position $scaled { expr {$low_bound + ($position - $first) * $room / $span} }]
    } elseif {$first < $low_bound} {
        set scaled [lmap position $scaled { expr {$position + $low_bound - $first} }]
    } elseif {$first + $span > $high_bound} {
        set scaled [lmap position $scaled { expr {$position - ($first + $span - $high_bound)} }]
    }
    set tracks [lmap position $scaled { expr {($position - $offset) / double($pitch)} }]
    set low [expr {ceil(($low_bound - $offset) / double($pitch))}]
    set high [expr {floor(($high_bound - $offset) / double($pitch))}]
    set tracks [spread_run $tracks $pin_min_tracks $low $high]
    set previous -Inf
    set first_track ""
    foreach pin $pins track $tracks {
        lassign $pin name layer x y size status
        set track [expr {max(int(round($track)), $previous + $pin_min_tracks)}]
        if {$track > $high} { error "floorplan: the $edge edge has no room for its pins" }
        set previous $track
        if {$first_track eq ""} { set first_track $track }
        set position [expr {($offset + $track * $pitch) / double($dbu)}]
        switch $edge {
            left   { set location [list [expr {$x / double($dbu)}] $position] }
            right  { set location [list [expr {$die_width - ($source_width - $x) / double($dbu)}] $position] }
            bottom { set location [list $position [expr {$y / double($dbu)}]] }
            top    { set location [list $position [expr {$die_height - ($source_height - $y) / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        }
        incr placed
    }
    set first_pin [lindex $pins 0 0]
    set last_pin [lindex $pins end 0]
    puts [format "floorplan: %d pins on the %s edge, %s at %.3f um to %s at %.3f um" [llength $pins] $edge \
        $first_pin [expr {($offset + $first_track * $pitch) / double($dbu)}] \
        $last_pin [expr {($offset + $previous * $pitch) / double($dbu)}]]
}
set ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr ports } }
if {$placed != $ports} { error "floorplan: $placed pins placed for $ports ports" }
puts "floorplan: $placed pins placed in the order of $pin_source"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# Strap widths and the upper pitches are the base's unless the derivative's settings give its own
foreach {name value} [list m5_strap_width 0.12 m6_strap_width 0.288 m7_strap_width 0.544 m6_pitch $mesh_pitch \
        m7_pitch [expr {$strap_pitch / 2}] m8_pitch [expr {$pin_strap_pitch / 2}] \
        regfile_strap_width 0.216 regfile_strap_pitch [expr {$mesh_pitch / 5}] m5_pitch $mesh_pitch regfile_via_columns 2 regfile_grid_halo $macro_halo] {
    if {![info exists $name]} { set $name $value }
}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the upper vias to the deck's 45 nm, wider than the vias that pdngen picks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
# Wide M5 stripes over the store-data macros, at a fifth of the mesh pitch, as in the base
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells [$regfile_master getName] -halo $regfile_grid_halo
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -spacing 0.072 -pitch $regfile_strap_pitch -offset 0.3
# Use single-row pairs of the plain via over the store-data pins. The generated power via filled
# the whole 96 nm pin height with its M4 pad, and M4.W.3 of the kit's deck bars M4 shapes whose
# vertical width is an even multiple of 24 nm.
add_pdn_connect -grid regfiles -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns $regfile_via_columns
add_pdn_connect -grid regfiles -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient $orients -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Scan flops in place of the plain ones
source $flow_dir/scan_swap.tcl
global_connect

write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: written $results/floorplan.odb"
