# Memory-ordering unit: limits from the requirements (targets, SS 0.63 V 100 C with OCV, hold also at FF)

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

# active power of each memory macro, taken for every instance in the static IR analysis
[power.macro_mw]
fakeram_256x64 = 2.5
fakeregfile_32x46 = 0.4

# clocks: core 850 MHz, APB 100 MHz asynchronous to the core, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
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

# input delays, functional mode
[[timing.port]]
name = ["is0_*", "is1_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["hw0_*", "hw1_*", "cm_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["fl_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# output delays, functional mode
[[timing.port]]
name = ["ld0_*", "ld1_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["fl_*", "ev_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

# sustained workload on a bank-spread stream
[[goal]]
figure = "bench_accesses_per_cycle"
min = 1.8

# outline fixed at RTL freeze: a 2:1 rectangle at 45% starting utilization
[[goal]]
figure = "die_area_um2"
max = 38200
