# Breaks the final layout: ten fill cells go missing and one tap loses its VDD net.

set flow_dir [file normalize flow]
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Remove ten fill cells
set removed 0
foreach inst [$block getInsts] {
    if {$removed < 10 && [string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Take one tap off VDD
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
source $flow_dir/check_final.tcl
puts "final check: the broken layout passed"
