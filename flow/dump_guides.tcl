# Global-route guides of a routed database

read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write one line a guide: net, layer and box in um
set channel [open $::env(GUIDE_OUT) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$guide getLayer] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr count
    }
}
close $channel
puts "guides: $count guides written to $::env(GUIDE_OUT)"

# Write the placement beside them, where asked
if {[info exists ::env(GUIDE_DEF)]} { write_def $::env(GUIDE_DEF) }
