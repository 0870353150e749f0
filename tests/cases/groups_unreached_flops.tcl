# Takes the core reset synchronizer for the hit flip-flops. No issue port reaches it, so the group report must fail.

set ::env(GROUPS_HIT_FLOPS) {u_core_reset.stage*_q*}
source [file normalize flow/report_groups.tcl]
