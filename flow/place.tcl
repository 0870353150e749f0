# mou placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A speed grade's settings follow the base's (specification, Speed grade)
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# Read the floorplan and the constraints
read_db $results/floorplan.odb
source $flow_dir/libraries.tcl
tee -variable sdc_log [list read_sdc $::env(SDC)]
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log message]} {
    error "place: the constraints name something that the design lacks: $message"
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_before_placement]]} { ::grade_before_placement }

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
source $flow_dir/scan_stitch.tcl

# A speed grade's step here, where its settings give one
if {[llength [info procs ::grade_after_global_placement]]} { ::grade_after_global_placement }

# Spare cells, after the chains so that no spare flop joins one. A speed grade may place them later.
if {![info exists spares_after_repair] || !$spares_after_repair} { source $flow_dir/spares.tcl }

# Repair and legalize. A speed grade's step may have buffered the ports already.
estimate_parasitics -placement
if {![info exists ports_buffered]} { buffer_ports }
repair_design -case_ports
detailed_placement

# Timing at SS with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/place_setup.rpt
source $flow_dir/report_paths.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# Stop on what the later steps cannot mend
source $flow_dir/check_place.tcl
puts "place: written $results/place.odb"
