# mou floorplan of the compact derivative

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# The derivative's settings follow the base's (specification, Compact derivative)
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

# Area of the netlist, for the utilization that the log reports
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
if {$core_width * $core_height > $core_area_limit} {
    error [format "floorplan: the netlist needs a core of %.0f um2 at %.0f%%, the slot allows %.0f um2" \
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
    if {$master eq [lindex $macro_masters 0]} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank] || ![regexp {g_way\\?\[(\d+)\\?\]} $name -> way]} {
            error "floorplan: no bank and way in $name"
        }
        dict set rams $bank $way $inst
        incr ram_count
    } elseif {$master eq [lindex $macro_masters 1]} {
        if {![regexp {g_copy\\?\[(\d+)\\?\]} $name -> copy] || ![regexp {u_(low|high)} $name -> half]} {
            error "floorplan: no copy and half in $name"
        }
        dict set regfiles $copy $half $inst
        incr regfile_count
    }
}
if {$ram_count != 16 || $regfile_count != 6} {
    error "floorplan: found $ram_count data macros and $regfile_count store-data macros, expected 16 and 6"
}

# Macro sizes and the array's extent
set ram_master [$db findMaster [lindex $macro_masters 0]]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set regfile_master [$db findMaster [lindex $macro_masters 1]]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
lassign $core core_llx core_lly core_urx core_ury
# Columns stand back to back, and the east band takes its fixed width
set column_pitch [expr {2 * $ram_width + $pin_channel + $column_gap}]
set array_width [expr {4 * $column_pitch - $column_gap}]
set array_x1 [expr {$core_urx - round($east_band / $site_width) * $site_width}]
set array_x0 [expr {$array_x1 - $array_width}]
if {$array_x0 - $core_llx < $east_band} {
    error [format "floorplan: the array needs %.2f um, the core is %.2f um wide" $array_width $core_width]
}
puts [format "floorplan: west band %.2f um, array %.2f to %.2f um, east band %.2f um" \
    [expr {$array_x0 - $core_llx}] $array_x0 $array_x1 [expr {$core_urx - $array_x1}]]

# Snap macro rows to the M4 pitch so that the left-edge pins sit on tracks
set m4_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]
set south_y [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]
set north_y [expr {floor(($core_ury - $ram_height) / $m4_pitch) * $m4_pitch}]
set channel_lly [expr {$south_y + $ram_height}]
set channel_ury $north_y

# Bank columns: the left macro is mirrored so that both pin edges face the vertical channel
set channel_centres {}
dict for {bank ways} $rams {
    set left_x [expr {$array_x0 + $bank * $column_pitch}]
    set right_x [expr {$left_x + $ram_width + $pin_channel}]
    lappend channel_centres [expr {$left_x + $ram_width + $pin_channel / 2}]
    foreach {way x y orient} [list 0 $left_x $north_y MY 1 $right_x $north_y R0 \
                                   2 $left_x $south_y MY 3 $right_x $south_y R0] {
        set inst [dict get $ways $way]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}

# Store data in the west band's corners beside the macro rows, against the array's halo, each copy's low
# and high macros stacked without a gap and its pin channel to the west, pins facing the store buffer.
# Stacked in the central channel, they left 2.9 um of channel beside them for about 780 wires across it.
set regfile_pitch [expr {$regfile_width + $pin_channel}]
set stack_east [expr {floor(($array_x0 - $macro_halo - $regfile_width) / $site_width) * $site_width}]
set south_stack_y [expr {ceil(($south_y + ($ram_height - 2 * $regfile_height) / 2) / $m4_pitch) * $m4_pitch}]
set north_stack_y [expr {floor(($north_y + ($ram_height - 2 * $regfile_height) / 2) / $m4_pitch) * $m4_pitch}]
foreach {copy x y} [list 0 [expr {$stack_east - $regfile_pitch}] $south_stack_y 1 $stack_east $south_stack_y \
                         2 $stack_east $north_stack_y] {
    foreach {half offset} [list low 0 high $regfile_height] {
        set inst [dict get $regfiles $copy $half]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $offset}]] -orientation R0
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

# Soft blockages at both mouths of every pin channel
foreach centre $channel_centres {
    set x0 [expr {$centre - $pin_channel / 2}]
    set x1 [expr {$centre + $pin_channel / 2}]
    foreach {y0 y1} [list $south_y [expr {$south_y + $mouth_depth}] \
                          [expr {$channel_lly - $mouth_depth}] $channel_lly \
                          $north_y [expr {$north_y + $mouth_depth}] \
                          [expr {$north_y + $ram_height - $mouth_depth}] [expr {$north_y + $ram_height}]] {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}

# Pins where the base has them, in the same order on the same edge, scaled along the edge by the ratio of
# the dies' sides and snapped to their layer's tracks, at least the settings' count of tracks apart
set channel [open $pin_source]
set text [read $channel]
close $channel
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
}
# Keep each run of pins that the scale would crowd at the minimum spacing, centred on its scaled places
# (pool adjacent violators), and clear of the corners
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

set placed 0
set corner_distance [expr {round($pin_corner_avoidance * $dbu)}]
dict for {edge pins} $on_edge {
    set along [expr {$edge in {left right} ? 3 : 2}]
    set pins [lsort -real -index $along $pins]
    set layers [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    if {[llength $layers] != 1} { error "floorplan: the $edge edge has pins on {$layers}" }
    set pitch [[[$db getTech] findLayer [lindex $layers 0]] getPitch]
    set scale [expr {$edge in {left right} ? $scale_y : $scale_x}]
    set length [expr {round(($edge in {left right} ? $die_height : $die_width) * $dbu)}]

    # The base's pins sit on the tracks, which start from the die's corner in both layouts
    set offset [expr {[lindex $pins 0 $along] % $pitch}]
    set tracks [lmap pin $pins { expr {([lindex $pin $along] * $scale - $offset) / double($pitch)} }]
    set low [expr {ceil(($corner_distance - $offset) / double($pitch))}]
    set high [expr {floor(($length - $corner_distance - $offset) / double($pitch))}]
    set tracks [spread_run $tracks $pin_min_tracks $low $high]
    set previous -Inf
    set drift 0.0
    foreach pin $pins track $tracks {
        lassign $pin name layer x y size status
        set track [expr {max(int(round($track)), $previous + $pin_min_tracks)}]
        if {$track > $high} { error "floorplan: the $edge edge has no room for its pins" }
        set previous $track
        set position [expr {($offset + $track * $pitch) / double($dbu)}]
        set drift [expr {max($drift, abs($position - [lindex $pin $along] * $scale / double($dbu)))}]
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
    puts [format "floorplan: %d pins on the %s edge, at most %.2f um from their scaled places" [llength $pins] $edge $drift]
}
set ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr ports } }
if {$placed != $ports} { error "floorplan: $placed pins from $pin_source for $ports ports" }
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
        regfile_strap_width 0.216 regfile_strap_pitch [expr {$mesh_pitch / 5}] m5_pitch $mesh_pitch regfile_via_columns 2] {
    if {![info exists $name]} { set $name $value }
}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_pitch -offset 0.513

# Use half the M7 and M8 pitches of the settings. The store-data macros in the central channel draw about
# 30 mW together in the power analysis, and the drop there was 3.1% with the settings' pitches and 2.4%
# with only the M8 pitch halved, against the limit of 2%, with the M8 pins fed every 43.2 um.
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
# The power analysis gives each store-data macro about 5 mW (its Liberty clock power and the 0.4 mW budget),
# which the one M5 pair of the mesh over its 6 um width carried with a 5% drop. Give them wide M5 stripes
# at a fifth of the mesh pitch.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells [lindex $macro_masters 1] -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -spacing 0.072 -pitch $regfile_strap_pitch -offset 0.3
# Use single-row pairs of the plain via over the store-data pins. The generated power via filled
# the whole 96 nm pin height with its M4 pad, and M4.W.3 of the kit's deck bars M4 shapes whose
# vertical width is an even multiple of 24 nm.
add_pdn_connect -grid regfiles -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns $regfile_via_columns
add_pdn_connect -grid regfiles -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Scan flops in place of the plain ones
source $flow_dir/scan_swap.tcl
global_connect

write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: written $results/floorplan.odb"
