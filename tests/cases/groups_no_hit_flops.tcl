# Names the hit flip-flops by a pattern that matches no cell, so the group report must fail.

set ::env(GROUPS_HIT_FLOPS) {u_alias.hit_group_*_q*}
source [file normalize flow/report_groups.tcl]
