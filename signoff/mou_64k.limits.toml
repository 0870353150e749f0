# Memory-ordering unit, 64 KB derivative: limits from the requirements
# (SS 0.63 V 100 C with OCV, hold also at FF). The derivative has the function,
# clocks, port budgets, clock uncertainty and IR limit of the 850 MHz block,
# with a 64 KB data array of sixteen 256x128 macros, on its own outline: a core
# twice as wide as tall at 45% starting utilization, the edges' interfaces as in
# the 850 MHz block. The starting utilization, insertion delay, the SLVT share
# and the edges' interfaces are the project's own checks.

kind = "block"
kit = "asap7"

# planned size: the 850 MHz block's 35,323 cells and about 4,500 for the wider
# data path (the other half of each row in the drain, write data, load and
# eviction selection over 128-bit words), about 40,000; twice that
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# static IR drop, and the power that it takes, at the targets' corner (SS 0.63 V 100 C):
# 2% of 0.63 V is 12.6 mV
[power]
corner = "SS"

# Active power of each memory macro, taken for every instance in the static IR
# analysis. The 256x128 macro is taken at the 256x64's 2.5 mW scaled by its word
# width, since an access drives twice the bit lines, sense amplifiers and write
# drivers; it is an estimate until the macro has its own power views.
[power.macro_mw]
fakeram_256x128 = 5.0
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

# the issue unit holds the bundle in the same cycle, so it needs is_stall early
[[timing.port]]
name = ["is_stall"]
modes = ["func"]
output_ns = [0.0, 0.650]

# APB and the pclk scan chain: the peripheral bridge's 40% of the APB period
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 4.0]

# the clk scan chains' ports, idle in the functional mode: a third of the core period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# scan shift: every port against the 100 MHz shift clock, as in the 850 MHz block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained workload on a bank-spread stream
[[goal]]
figure = "bench_accesses_per_cycle"
min = 1.8

# The outline: a core twice as wide as tall at 45% starting utilization of the
# frozen netlist. Its cells and macros take 28,968.7 um2 (5,884.2 um2 of cells,
# 23,084.5 um2 of macros), so the core lies between 28,968.7 / 0.455 and
# 28,968.7 / 0.45 um2, 45.0% to 45.5%: 664 rows give 358.56 x 179.28 um
# (64,283 um2, 45.06%). With the 850 MHz block's four-row margin the die is
# 360.72 x 181.44 um (65,449 um2); the die bounds leave a quarter micron for
# snapping.
[[goal]]
figure = "core_area_um2"
min = 63668
max = 64375

[[goal]]
figure = "core_width_less_twice_height_um"
value = "core_width_um - 2 * core_height_um"
min = -0.6
max = 0.6

[[goal]]
figure = "die_width_um"
max = 361.0

[[goal]]
figure = "die_height_um"
max = 181.7

[[goal]]
figure = "die_area_um2"
max = 65600
