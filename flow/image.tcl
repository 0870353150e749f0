# mou layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A level's own settings may name other macros
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without the supply grid, and make sure that the picture came out
set png [file normalize $::env(IMAGE_PNG)]
file delete -force $png
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
if {![file exists $png] || [file size $png] == 0} { error "image: $png was not written" }
puts "image: written $png"
