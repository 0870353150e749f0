# Settings of the compact derivative on a slot smaller than its netlist needs

source [file join [file dirname [file normalize [info script]]] ../../flow/settings_compact.tcl]
set core_area_limit 30000
