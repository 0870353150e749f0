# mou flow settings of the 950 MHz speed grade, read after the base's (specification, Speed grade)

# Power grid. The store-data macros draw about 5 mW each in the power analysis, and the six of them
# stand between the M8 feed points of each rail. On the 850 MHz layout at the grade's powers the
# drop was 2.09% on VDD and 2.19% on VSS (grade's run record, Starting point). Three times the M6
# strap width spreads their current along M6 to the feed points.
set m6_strap_width 0.864
