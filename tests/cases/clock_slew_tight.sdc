# Functional constraints with a clock-path slew limit of 20 ps, below the tree's, so the clock report must fail.

source constraints/func.sdc
set_max_transition -clock_path 20 [all_clocks]
