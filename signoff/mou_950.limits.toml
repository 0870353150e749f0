# Memory-ordering unit, 950 MHz speed grade: limits from the requirements
# (SS 0.63 V 100 C with OCV, hold also at FF). The grade keeps the function,
# outline, edges, clock uncertainty, insertion delay, SLVT share and IR limit of
# the 850 MHz block, and closes the core clock at 950 MHz.

kind = "block"
kit = "asap7"

# planned size: twice the requirements' estimate of about 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# static IR drop, and the power that it takes, at the targets' corner (SS 0.63 V 100 C):
# 2% of 0.63 V is 12.6 mV
[power]
corner = "SS"

# active power of each memory macro at 950 MHz: the 850 MHz figures of the
# requirements (2.5 mW and 0.4 mW) scaled with the access rate, rounded up
[power.macro_mw]
fakeram_256x64 = 2.80
fakeregfile_32x46 = 0.45

# clocks: core 950 MHz, APB 100 MHz asynchronous to the core, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets: the neighbours close to the same 950 MHz clock, so each budget
# keeps its share of the period at 850 MHz (1.052 / 1.176 of it), rounded up
# to the next picosecond.

# input delays, functional mode (850 MHz: 530, 650, 470, 410 ps)
[[timing.port]]
name = ["is0_*", "is1_*"]
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["hw0_*", "hw1_*", "cm_*"]
modes = ["func"]
input_ns = [0.0, 0.582]

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = ["fl_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.367]

# output delays, functional mode (850 MHz: 590, 650, 410 ps)
[[timing.port]]
name = ["ld0_*", "ld1_*"]
modes = ["func"]
output_ns = [0.0, 0.528]

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
output_ns = [0.0, 0.582]

[[timing.port]]
name = ["fl_*", "ev_*"]
modes = ["func"]
output_ns = [0.0, 0.367]

# scan shift: every port against the 100 MHz shift clock, as at 850 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained workload on a bank-spread stream
[[goal]]
figure = "bench_accesses_per_cycle"
min = 1.8

# the 850 MHz block's outline: the grade drops into the same place on the spine
[[goal]]
figure = "die_area_um2"
max = 38200

# same die, core, pins and pin order as the 850 MHz base's final layout
[frozen]
start = "build/mou/final/mou.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 950 MHz grade takes the 850 MHz block's place on the spine, so its outline and pins must match the base's; cells, macros, grid and clock tree are the grade's own"
