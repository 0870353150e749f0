# mou final layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set final $results/final
file mkdir $final

# Read the routed layout
read_db $results/route.odb

# Fill the rows around the taps with plain fill cells of every Vt. Decap cells are left out because,
# placed after routing, their M1 can come too close to the wires.
set fillers {}
foreach flavor {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
filler_placement $fillers
global_connect
check_placement

# Stop on an unfilled row or an open supply pin
source $flow_dir/check_final.tcl

# Write the final views
write_db $final/mou.odb
write_def $final/mou.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/mou.v

# Parasitics for the hand-off and the clock report, written after the DEF because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/mou.spef
puts "finish: written $final/mou.odb, mou.def, mou.v and mou.spef"
