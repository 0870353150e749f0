# The low-power revision's static drop at the targets' corner (SS 0.63 V 100 C). Its own limits keep
# the typical corner, at which its power goal is set.
include = "signoff/mou_lp.toml"
name = "mou_lp_ss"

[power]
corner = "SS"
