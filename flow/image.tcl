# mou layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's own settings may name other macros
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without the supply grid
set png [file normalize $::env(IMAGE_PNG)]
file delete -force $png
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set options {}
foreach control {Nets/Power Nets/Ground} { lappend options -display_option [list $control false] }

# Draw macros and placed cells alone when IMAGE_PLACEMENT is 1. Fill cells are left out so that the
# logic stands out. The detailed view must be on, because without it cells a pixel high or less are
# not drawn at all.
set placement [expr {[info exists ::env(IMAGE_PLACEMENT)] ? $::env(IMAGE_PLACEMENT) : 0}]
if {$placement ni {0 1}} { error "image: IMAGE_PLACEMENT must be 0 or 1, not '$placement'" }
if {$placement} {
    foreach control {Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
        lappend options -display_option [list $control false]
    }
    lappend options -display_option {{Misc/Detailed view} true}
    puts "image: placement alone, without wires or fill"
}

save_image -width $width {*}$options $png

# Check that the picture came out
if {![file exists $png] || [file size $png] == 0} { error "image: $png was not written" }
puts "image: written $png"
