# Spare cells taken away

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Release the spare tie nets, which are held against repair
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 0 }
}

# Remove every AO32 spare and the whole first island
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_*_AO32_* $name] || ([string match spare_00_* $name] && ![string match spare_00_tie_* $name])} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spares broken: $removed spares removed"
write_db $::env(BROKEN_DB)
