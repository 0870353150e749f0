# Memory-ordering unit, compact derivative: limits from the requirements
# (SS 0.63 V 100 C with OCV, hold also at FF). The derivative has the function,
# clocks, port budgets, clock uncertainty, IR limit and macro powers of the
# 850 MHz block, on a smaller slot: a core twice as wide as tall at 55% starting
# utilization of the frozen netlist, with the base's pin order on every edge.
# Insertion delay, the SLVT share and the edges' interfaces are the project's
# own checks.

kind = "block"
kit = "asap7"

# planned size: twice the frozen netlist's 35,323 cells, rounded up
cells = 71000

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

# The slot. The frozen netlist's cells and macros take 16,762 um2 (44.9% of the
# 850 MHz block's core of 272.97 x 136.62 um). At 55% the core is at most
# 30,480 um2, twice as wide as tall: 457 rows give 246.78 x 123.39 um (55.05%).
# With the 850 MHz block's four-row margin the die is 248.94 x 125.55 um
# (31,254 um2); the bounds leave a quarter micron for snapping.
[[goal]]
figure = "core_area_um2"
max = 30480

[[goal]]
figure = "core_width_less_twice_height_um"
value = "core_width_um - 2 * core_height_um"
min = -0.6
max = 0.6

[[goal]]
figure = "die_width_um"
max = 249.2

[[goal]]
figure = "die_height_um"
max = 125.8

[[goal]]
figure = "die_area_um2"
max = 31350

# same ports, and the same pins in the same order on each edge as the 850 MHz base
[frozen]
start = "build/mou/final/mou.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes the 850 MHz block's neighbours on the spine, so each edge keeps its interfaces and their pin order; the outline is the derivative's own, and cells, macros, grid and clock tree are its own"
