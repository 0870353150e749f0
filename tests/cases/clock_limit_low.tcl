# Sets the insertion limit to 100 ps, below the tree's own delay, so the clock report must fail.

set ::env(CLOCK_INSERTION_LIMIT_PS) 100.0
source [file normalize flow/report_clock.tcl]
