# mou floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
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
# The outline is fixed at RTL freeze (specification, RTL freeze): a 2:1 rectangle that 45% starting
# utilization of the frozen netlist gave. A change order keeps it, so it is not derived from the netlist.
set rows [expr {int(round(($die_height - 2 * $core_margin_rows * $row_height) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set margin_x_sites [expr {round($core_margin_rows * $row_height / $site_width)}]
set sites [expr {int(round($die_width / $site_width)) - 2 * $margin_x_sites}]
set core_width [expr {$sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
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
set column_pitch [expr {2 * $ram_width + $pin_channel + 2 * $macro_halo}]
set array_width [expr {4 * $column_pitch - 2 * $macro_halo}]
set beside [expr {$core_width - $array_width}]
if {$beside < 0} {
    error [format "floorplan: the array needs %.2f um, the core is %.2f um wide" $array_width $core_width]
}
set array_x0 [expr {$core_llx + round($west_band_share * $beside / $site_width) * $site_width}]
set array_x1 [expr {$array_x0 + $array_width}]
puts [format "floorplan: west band %.2f um, array %.2f to %.2f um, east band %.2f um" \
    [expr {$array_x0 - $core_llx}] $array_x0 $array_x1 [expr {$core_urx - $array_x1}]]

# Snap macro rows to the M4 pitch so that the left-edge pins sit on tracks
set m4_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]
set south_y [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]
set north_y [expr {floor(($core_ury - $ram_height) / $m4_pitch) * $m4_pitch}]
set channel_lly [expr {$south_y + $ram_height}]
set channel_ury $north_y
set needed [expr {2 * $regfile_height + 4 * $macro_halo}]
if {$channel_ury - $channel_lly < $needed} {
    error [format "floorplan: the central channel is %.2f um high, the store data needs %.2f um" \
        [expr {$channel_ury - $channel_lly}] $needed]
}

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

# Store data in the central channel, pins facing the store buffer in the west band
set channel_mid [expr {($channel_lly + $channel_ury) / 2}]
dict for {copy halves} $regfiles {
    set x [expr {$array_x0 + $pin_channel + $copy * ($regfile_width + $pin_channel)}]
    set low_y [expr {floor(($channel_mid - $macro_halo - $regfile_height) / $m4_pitch) * $m4_pitch}]
    set high_y [expr {ceil(($channel_mid + $macro_halo) / $m4_pitch) * $m4_pitch}]
    foreach {half y} [list low $low_y high $high_y] {
        set inst [dict get $halves $half]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        $inst setPlacementStatus FIRM
    }
}
# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_after_macros]]} { ::grade_after_macros }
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

# Pins by edge
set edges {
    left   {is0_* is1_* hw0_* hw1_* is_stall}
    bottom {ld0_* ld1_* sd_*}
    top    {fl_* ev_*}
    right  {cm_* tr_* pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_* rst_n}
}
set side_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    set sides {}
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend sides $edge; break }
        }
    }
    if {[llength $sides] != 1} { error "floorplan: port $name matches edges {$sides}" }
    dict lappend side_of [lindex $sides 0] $name
}
set_io_pin_constraint -pin_names [dict get $side_of left] -region left:*
set_io_pin_constraint -pin_names [dict get $side_of right] -region right:*
set_io_pin_constraint -pin_names [dict get $side_of top] -region [format "top:%.3f-%.3f" $core_llx $array_x1]
set_io_pin_constraint -pin_names [dict get $side_of bottom] -region [format "bottom:%.3f-%.3f" $array_x0 $array_x1]

# clk enters through the pin channel nearest the die centre
set die_mid [expr {[lindex $die 2] / 2.0}]
set clk_x [lindex $channel_centres 0]
foreach centre $channel_centres {
    if {abs($centre - $die_mid) < abs($clk_x - $die_mid)} { set clk_x $centre }
}
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $pin_corner_avoidance

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# Strap widths and the upper pitches are the base's unless a speed grade's settings give its own
foreach {name value} [list m5_strap_width 0.12 m6_strap_width 0.576 m7_strap_width 0.544 m6_pitch 3.6 \
        m7_pitch [expr {$strap_pitch / 2}] m8_pitch [expr {$pin_strap_pitch / 2}] \
        regfile_strap_width 0.216 regfile_strap_pitch [expr {$mesh_pitch / 5}] m5_pitch 2.7 regfile_via_columns 2] {
    if {![info exists $name]} { set $name $value }
}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
# Use an M5 mesh at 2.7 um, wide M6 straps at 3.6 um and half the M7 and M8 pitches of the settings. The
# store-data macros in the central channel draw about 30 mW together, and the M6 straps carry most of that
# current sideways from the feed points. A clock buffer draws its current along the M1 and M2 rails to the
# nearest M5 strap pair, which at 2.7 um lies within 1.35 um of every cell.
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
# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_after_grid]]} { ::grade_after_grid }

# Scan flops in place of the plain ones
source $flow_dir/scan_swap.tcl
global_connect

write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: written $results/floorplan.odb"
