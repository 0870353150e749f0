# Floorplan and scan check

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
proc miss {text} { lappend ::misses $text; puts "check: MISS $text" }
proc um {value} { expr {$value / double($::dbu)} }

# Utilization of the synthesized netlist at the start
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set netlist_area 0.0
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $channel
set utilization [expr {$netlist_area / $core_area}]
puts [format "check: start utilization %.2f%%, core %.2f x %.2f um" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
set die [$block getDieArea]
if {[info exists start_utilization]} {
    # A derivative's outline follows from the netlist: the starting utilization, and a core twice as wide as tall
    set ratio_miss [expr {[um [$core dx]] - $core_aspect * [um [$core dy]]}]
    puts [format "check: width less %.1f times height %.3f um, die %.2f x %.2f um" $core_aspect $ratio_miss [um [$die dx]] [um [$die dy]]]
    if {$utilization < $start_utilization || $utilization > $start_utilization + 0.005} {
        miss [format "start utilization %.2f%% is not within half a point above %.1f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    }
    if {abs($ratio_miss) > 0.6} { miss [format "core width is %.3f um from %.1f times its height" $ratio_miss $core_aspect] }
} elseif {abs([um [$die dx]] - $die_width) > 0.0005 || abs([um [$die dy]] - $die_height) > 0.0005} {
    # The outline is the one fixed at RTL freeze
    miss [format "die is %.3f x %.3f um, not the fixed %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
}

# Macros by bank and way, and store data by copy and half
set ram_master [lindex $macro_masters 0]
set regfile_master [lindex $macro_masters 1]
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $ram_master && [regexp {g_bank\\?\[(\d+)\\?\].*g_way\w*\\?\[(\d+)\\?\]} $name -> bank way]} {
        dict set rams $bank $way $inst
    } elseif {$master eq $regfile_master && [regexp {g_copy\\?\[(\d+)\\?\].*u_(low|high)} $name -> copy half]} {
        dict set regfiles $copy $half $inst
    }
}
if {[llength [concat {*}[dict values $rams]]] != 32 || [llength [concat {*}[dict values $regfiles]]] != 12} {
    miss "expected 16 data and 6 store-data macros"
}

if {[info exists macro_row]} {
    # A derivative's single row: facing pairs back to back in bank order against one core edge, the
    # pin channels between the two macros of each pair, every address side toward the band
    set head_south [expr {$macro_row eq "north"}]
    set orients [expr {$head_south == ($macro_address_side eq "band") ? {R180 MX} : {MY R0}}]
    set row_y ""
    set previous_x ""
    set channels {}
    dict for {bank ways} [lsort -stride 2 -integer -index 0 $rams] {
        foreach {left right} {0 1 2 3} {
            set left_inst [dict get $ways $left]
            set right_inst [dict get $ways $right]
            foreach inst [list $left_inst $right_inst] way [list $left $right] wanted $orients {
                if {[$inst getOrient] ne $wanted} { miss "bank $bank way $way is [$inst getOrient], not $wanted" }
                set box [$inst getBBox]
                if {$row_y eq ""} { set row_y [$box yMin] }
                if {[$box yMin] != $row_y} { miss "bank $bank way $way is not in the row" }
            }
            set left_box [$left_inst getBBox]
            set right_box [$right_inst getBBox]
            if {$previous_x ne "" && [$left_box xMin] != $previous_x} {
                miss [format "bank %d ways %d and %d do not abut the pair west of them" $bank $left $right]
            }
            set previous_x [$right_box xMax]
            lappend channels [list [$left_box xMax] [$right_box xMin]]
        }
    }
    set widths [lsort -unique [lmap channel $channels { expr {[lindex $channel 1] - [lindex $channel 0]} }]]
    if {[llength $widths] != 1} { miss "pin channels are of [llength $widths] widths" }
    set channel_width [um [lindex $widths 0]]
    if {$channel_width < $pin_channel} { miss [format "pin channels are %.2f um, under %.2f um" $channel_width $pin_channel] }
    set row_top [expr {$row_y + [[[dict get $rams 0 0] getBBox] dy]}]
    if {$macro_row eq "north"} {
        set edge_gap [expr {[$core yMax] - $row_top}]
        set band [list [$core yMin] [expr {$row_y - round($macro_halo * $dbu)}]]
    } else {
        set edge_gap [expr {$row_y - [$core yMin]}]
        set band [list [expr {$row_top + round($macro_halo * $dbu)}] [$core yMax]]
    }
    if {$edge_gap < 0 || $edge_gap >= [[[lindex [$block getRows] 0] getBBox] dy]} {
        miss [format "the row stands %.3f um from the %s core edge" [um $edge_gap] $macro_row]
    }
    puts [format "check: one row of data macros at y %.3f um, %d pin channels of %.2f um" [um $row_y] [llength $channels] $channel_width]

    # Store data in the band, each copy's low and high macros stacked without a gap, copies side by side
    # west to east, against the band's core edge or against the row, and never in front of a channel mouth
    lassign $band band_low band_high
    set previous_x ""
    dict for {copy halves} [lsort -stride 2 -integer -index 0 $regfiles] {
        set low [[dict get $halves low] getBBox]
        set high [[dict get $halves high] getBBox]
        dict for {half inst} $halves {
            if {[$inst getOrient] ne "R0"} { miss "store data $copy $half is [$inst getOrient]" }
            set box [$inst getBBox]
            if {[$box yMin] < $band_low || [$box yMax] > $band_high} { miss "store data $copy $half is outside the band" }
            if {$store_data_side ne "row"} continue
            foreach channel $channels {
                if {[$box xMin] < [lindex $channel 1] && [lindex $channel 0] < [$box xMax]} {
                    miss "store data $copy $half stands in front of a pin channel"
                }
            }
        }
        if {[$low xMin] != [$high xMin] || [$high yMin] != [$low yMax]} { miss "store data $copy is not stacked" }
        if {$previous_x ne "" && [$low xMin] <= $previous_x} { miss "store data $copy is not east of copy [expr {$copy - 1}]" }
        set previous_x [$low xMin]
        set side_gap [expr {($macro_row eq "north") == ($store_data_side eq "edge") ? [$low yMin] - $band_low : $band_high - [$high yMax]}]
        if {$side_gap < 0 || $side_gap >= [[[$db getTech] findLayer M4] getPitch]} {
            miss [format "store data %d stands %.3f um from its band edge" $copy [um $side_gap]]
        }
    }
} else {
    # Bank columns of facing pairs, store data in the central channel
    set previous_x -1
    dict for {bank ways} [lsort -stride 2 -integer -index 0 $rams] {
        set boxes {}
        foreach way {0 1 2 3} {
            set inst [dict get $ways $way]
            set orient [$inst getOrient]
            set wanted [expr {$way % 2 ? "R0" : "MY"}]
            if {$orient ne $wanted} { miss "bank $bank way $way is $orient, not $wanted" }
            dict set boxes $way [$inst getBBox]
        }
        foreach {left right} {0 1 2 3} {
            set gap [um [expr {[[dict get $boxes $right] xMin] - [[dict get $boxes $left] xMax]}]]
            if {abs($gap - $pin_channel) > 0.1} { miss [format "bank %d ways %d and %d face across %.2f um" $bank $left $right $gap] }
            if {[[dict get $boxes $left] yMin] != [[dict get $boxes $right] yMin]} { miss "bank $bank ways $left and $right are not level" }
        }
        if {[[dict get $boxes 0] yMin] <= [[dict get $boxes 2] yMax]} { miss "bank $bank ways 0 and 1 are not north of ways 2 and 3" }
        if {[[dict get $boxes 0] xMin] <= $previous_x} { miss "bank $bank is not east of bank [expr {$bank - 1}]" }
        set previous_x [[dict get $boxes 0] xMin]
        set north_bottom [[dict get $boxes 0] yMin]
        set south_top [[dict get $boxes 2] yMax]
    }
    dict for {copy halves} $regfiles {
        dict for {half inst} $halves {
            set box [$inst getBBox]
            if {[$inst getOrient] ne "R0"} { miss "store data $copy $half is [$inst getOrient]" }
            if {[info exists store_data_band]} {
                # A derivative's store data stands in the west band, west of the array's halo
                if {[$box xMax] > [[[dict get $rams 0 0] getBBox] xMin] - $macro_halo * $dbu} { miss "store data $copy $half is not in the west band" }
            } elseif {[$box yMin] < $south_top || [$box yMax] > $north_bottom} { miss "store data $copy $half is outside the central channel" }
        }
    }
}

# Halos: no cell and no row inside a macro's margin
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] } }
proc inside_halo {box} {
    foreach macro $::macros {
        if {[$box xMin] < [$macro xMax] + $::halo && [$macro xMin] - $::halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $::halo && [$macro yMin] - $::halo < [$box yMax]} { return 1 }
    }
    return 0
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[inside_halo [$inst getBBox]]} { incr intruders }
}
if {$intruders} { miss "$intruders cells inside macro halos" }
set cut_rows 0
foreach row [$block getRows] { if {[inside_halo [$row getBBox]]} { incr cut_rows } }
if {$cut_rows} { miss "$cut_rows rows inside macro halos" }

# Soft blockages at the channel mouths
set mouths 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr mouths }
}
if {[info exists macro_row]} {
    set wanted [expr {[llength $channels] * ($mouth_apron > 0 ? 3 : 2)}]
    if {$mouths != $wanted} { miss "$mouths soft blockages, expected $wanted at the [llength $channels] pin channels" }
} elseif {$mouths != 16} { miss "$mouths soft blockages, expected 4 at each of the 4 columns" }

# Pins by edge; clk in the channel nearest the die centre
set die [$block getDieArea]
set edges {
    left   {is0_* is1_* hw0_* hw1_* is_stall}
    bottom {ld0_* ld1_* sd_* clk}
    top    {fl_* ev_*}
    right  {cm_* tr_* pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_* rst_n}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { miss "$name has no pin"; continue }
    set box [$pin getBBox]
    set found ""
    if {[$box xMin] <= [$die xMin]} { set found left }
    if {[$box xMax] >= [$die xMax]} { set found right }
    if {[$box yMin] <= [$die yMin]} { set found bottom }
    if {[$box yMax] >= [$die yMax]} { set found top }
    if {$found ne $wanted} { miss "$name is on the $found edge, not the $wanted" }
    foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]} {
            miss "$name has a pin above $top_signal_layer"
        }
    }
}
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {[info exists macro_row]} {
    # A derivative's clock enters near the middle of its edge, and its west and east pins stay beside the band
    if {abs($clk_x - $centre) > $pin_channel * $dbu} {
        miss [format "clk at %.2f um is over %.1f um from the die's centre at %.2f um" [um $clk_x] $pin_channel [um $centre]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} continue
        set box [$pin getBBox]
        if {([$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]) && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
            miss "[$bterm getName] is beside the macro row, not the band"
        }
    }
} else {
    set nearest ""
    dict for {bank ways} $rams {
        set channel_x [expr {([[[dict get $ways 0] getBBox] xMax] + [[[dict get $ways 1] getBBox] xMin]) / 2}]
        if {$nearest eq "" || abs($channel_x - $centre) < abs($nearest - $centre)} { set nearest $channel_x }
    }
    if {abs($clk_x - $nearest) > $pin_channel * $dbu / 2} { miss [format "clk at %.2f um is not in the channel at %.2f um" [um $clk_x] [um $nearest]] }
}

# Pin order along every edge, against the base's final layout for a level that takes its pins from it
if {[info exists pin_source]} {
    set base_order {left {} right {} bottom {} top {}}
    set base_edge {}
    if {![file exists $pin_source]} {
        miss "no base layout $pin_source to take the pin order from"
    } else {
        set channel [open $pin_source]
        set text [read $channel]
        close $channel
        if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> base_width base_height] ||
                ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
            miss "$pin_source has no outline or no pins"
            set section ""
        }
        foreach entry [split [string map {"\n" " "} $section] ";"] {
            if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [regexp {\+ USE (POWER|GROUND)} $entry]} continue
            if {![regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
                    $entry -> x0 y0 x1 y1 x y]} {
                miss "pin $name of $pin_source does not parse"
                continue
            }
            if {$x + $x0 <= 0} {
                set edge left
            } elseif {$x + $x1 >= $base_width} {
                set edge right
            } elseif {$y + $y0 <= 0} {
                set edge bottom
            } else {
                set edge top
            }
            set name [string map {"\\" ""} $name]
            dict lappend base_order $edge [list $name [expr {$edge in {left right} ? $y : $x}]]
            dict set base_edge $name $edge
        }
    }

    # This level's pins by edge, in their order along it
    set order {left {} right {} bottom {} top {}}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} continue
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set edge left
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge right
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge bottom
        } else {
            set edge top
        }
        set along [expr {$edge in {left right} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        dict lappend order $edge [list [$bterm getName] $along]
    }

    # A port that the base lacks is a new top bit of a bus, and stands beside the bit below it
    set new_bits 0
    set compared 0
    foreach edge {left right bottom top} {
        set names [lmap pin [lsort -real -index 1 [dict get $order $edge]] { lindex $pin 0 }]
        set wanted [lmap pin [lsort -integer -index 1 [dict get $base_order $edge]] { lindex $pin 0 }]
        set kept {}
        set index 0
        foreach name $names {
            if {[dict exists $base_edge $name]} {
                lappend kept $name
            } elseif {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] || ![dict exists $base_edge "$bus\[[expr {$bit - 1}]\]"]} {
                miss "$name is not in $pin_source and is no new bit of a bus there"
            } else {
                set below "$bus\[[expr {$bit - 1}]\]"
                if {$below ni [lrange $names [expr {$index - 1}] [expr {$index + 1}]]} {
                    miss "$name is not beside $below on the $edge edge"
                }
                incr new_bits
            }
            incr index
        }
        if {$kept ne $wanted} {
            set first 0
            set longest [expr {max([llength $kept], [llength $wanted])}]
            while {$first < $longest && [lindex $kept $first] eq [lindex $wanted $first]} { incr first }
            miss [format "the %s edge departs from the base's pin order at pin %d: %s, where the base has %s" \
                $edge [expr {$first + 1}] [lindex $kept $first] [lindex $wanted $first]]
        }
        incr compared [llength $kept]
    }
    puts "check: pin order of $compared pins of the base and $new_bits new bits compared with $pin_source"
} else {
    puts "check: pin order not compared, the level places its own pins"
}

# Supply pins on M8, signal routing up to M7
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] } }
    }
    if {[lsort -unique $layers] ne "M8"} { miss "$net pins are on {[lsort -unique $layers]}, not M8" }
}
lassign [split $signal_layers -] low high
if {$high ne $top_signal_layer || [[[$db getTech] findLayer $low] getRoutingLevel] < 1} { miss "signal layers $signal_layers" }

# Scan chains: trace each from its scan_in through buffers and inverters to its scan_out
proc follow {net} {
    # Returns {kind object}: the scan flop or scan output that the net reaches through buffers and inverters
    set found {}
    set nets [list $net]
    for {set hops 0} {$hops < 32 && [llength $nets]} {incr hops} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} { return [list fault "[$net getName] reaches {$found}"] }
    return [lindex $found 0]
}
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { set iterm [$driver findITerm CLK]; continue }
        set iterm ""
        foreach input [$driver getITerms] { if {[$input isInputSignal]} { set iterm $input } }
        if {$iterm eq "" || ![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "" }
    }
    return ""
}
set on_chain {}
set lengths {}
dict for {domain ports} $scan_port_of_chain {
    foreach port $ports {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set flops {}
        while {1} {
            lassign [follow $net] kind object
            if {$kind ne "flop"} break
            lappend flops $object
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} { set kind fault; set object "open QN of [$object getName]"; break }
        }
        if {$kind ne "port" || $object ne "scan_out\[$port\]"} { miss "chain $port ends at $kind $object" }
        set previous ""
        foreach flop $flops {
            set name [$flop getName]
            if {[dict exists $on_chain $name]} { miss "$name is on two chains" }
            dict set on_chain $name $port
            if {[clock_port $flop] ne $domain} { miss "$name on chain $port is not clocked from $domain" }
            if {$previous ne "" && [string match *stage1_q* $previous] && $name ne [string map {stage1_q stage2_q} $previous]} {
                miss "$previous is followed by $name, not by its second stage"
            }
            set previous $name
        }
        if {[string match *stage1_q* $previous]} { miss "chain $port ends on the first stage $previous" }
        dict lappend lengths $domain [llength $flops]
        puts "check: chain $port ($domain) [llength $flops] flops"
    }
}
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 2} { miss "$domain chains differ by $spread flops" }
}
# Spare flip-flops stay off the chains, by name and only while their clock is tied (specification, Spare cells)
proc spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set plain {}
set off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]] && ![spare_flop $inst]} {
        lappend off_chain [$inst getName]
    }
    if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
if {[llength $off_chain]} { miss "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 4]" }
if {[llength $plain] != 2 || [llength [lsearch -all -glob $plain *stage1_q*]] != 2} {
    miss "plain flops {$plain}, expected the first stages of the two reset synchronizers"
}

if {[llength $misses]} {
    puts "check: [llength $misses] misses"
    exit 1
}
puts "check: floorplan and scan as planned"
