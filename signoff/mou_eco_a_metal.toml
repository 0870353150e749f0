include = "signoff/mou.limits.toml"
design = "designs/mou_eco_a_metal.json"

[files]
synth = "build/mou_eco_a_metal/synth/mou.v"
def = "build/mou_eco_a_metal/final/mou.def"
gds = "build/mou_eco_a_metal/final/mou.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Change order A on metal alone, through the base's spare cells (specification, Spare cells)
[frozen]
start = "build/mou/final/mou.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "change order A after the base masks are released: four inputs of the base's own trap gates are rewired on V1 to M4, and every cell, the fill and the layers V4 to M9 stay; M1 is not held, since each new V1 via brings its own M1 landing"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved"
max = 300

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Budgets that the limits leave open: is_stall, APB, scan and shift mode (specification, Timing budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["is_stall"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the register map's only writable bits are MODE[1:0]; the upper write data bits select nothing"

# Crossings between clk and pclk (specification, APB and crossings)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
reason = "core reset port, asserted asynchronously and taken through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q"]
reason = "APB reset port, asserted asynchronously and taken through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.apb_running", "u_core_regs.core_running"]
reason = "each domain's reset state, passed to the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.mode_request", "u_apb.snapshot_request", "u_core_regs.mode_acknowledge", "u_core_regs.snapshot_acknowledge"]
reason = "toggle handshakes of the MODE copy and the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_apb.mode_apb"]
to = ["u_core_regs.conflict_enable", "u_core_regs.trap_enable"]
reason = "MODE is held steady by the APB side until the acknowledge returns; the core loads it only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snapshot_load_load", "u_core_regs.snapshot_load_store", "u_core_regs.snapshot_store"]
to = ["u_apb.prdata"]
reason = "the snapshot changes only on a request and is read after the synchronized acknowledge returns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"
# Feed points where the core grid's upper straps cross the block's M8 pins: every
# 43.2 um along each pin, VSS offset by half a pitch from VDD (specification, Power grid).
# The points follow the die, which is sized from the netlist.
sources.VDD = [["M8", 21.60, 9.18], ["M8", 64.80, 9.18], ["M8", 108.00, 9.18], ["M8", 151.20, 9.18], ["M8", 194.40, 9.18], ["M8", 237.60, 9.18], ["M8", 21.60, 19.98], ["M8", 64.80, 19.98], ["M8", 108.00, 19.98], ["M8", 151.20, 19.98], ["M8", 194.40, 19.98], ["M8", 237.60, 19.98], ["M8", 21.60, 30.78], ["M8", 64.80, 30.78], ["M8", 108.00, 30.78], ["M8", 151.20, 30.78], ["M8", 194.40, 30.78], ["M8", 237.60, 30.78], ["M8", 21.60, 41.58], ["M8", 64.80, 41.58], ["M8", 108.00, 41.58], ["M8", 151.20, 41.58], ["M8", 194.40, 41.58], ["M8", 237.60, 41.58], ["M8", 21.60, 52.38], ["M8", 64.80, 52.38], ["M8", 108.00, 52.38], ["M8", 151.20, 52.38], ["M8", 194.40, 52.38], ["M8", 237.60, 52.38], ["M8", 21.60, 63.18], ["M8", 64.80, 63.18], ["M8", 108.00, 63.18], ["M8", 151.20, 63.18], ["M8", 194.40, 63.18], ["M8", 237.60, 63.18], ["M8", 21.60, 73.98], ["M8", 64.80, 73.98], ["M8", 108.00, 73.98], ["M8", 151.20, 73.98], ["M8", 194.40, 73.98], ["M8", 237.60, 73.98], ["M8", 21.60, 84.78], ["M8", 64.80, 84.78], ["M8", 108.00, 84.78], ["M8", 151.20, 84.78], ["M8", 194.40, 84.78], ["M8", 237.60, 84.78], ["M8", 21.60, 95.58], ["M8", 64.80, 95.58], ["M8", 108.00, 95.58], ["M8", 151.20, 95.58], ["M8", 194.40, 95.58], ["M8", 237.60, 95.58], ["M8", 21.60, 106.38], ["M8", 64.80, 106.38], ["M8", 108.00, 106.38], ["M8", 151.20, 106.38], ["M8", 194.40, 106.38], ["M8", 237.60, 106.38], ["M8", 21.60, 117.18], ["M8", 64.80, 117.18], ["M8", 108.00, 117.18], ["M8", 151.20, 117.18], ["M8", 194.40, 117.18], ["M8", 237.60, 117.18], ["M8", 21.60, 127.98], ["M8", 64.80, 127.98], ["M8", 108.00, 127.98], ["M8", 151.20, 127.98], ["M8", 194.40, 127.98], ["M8", 237.60, 127.98]]
sources.VSS = [["M8", 43.20, 3.78], ["M8", 86.40, 3.78], ["M8", 129.60, 3.78], ["M8", 172.80, 3.78], ["M8", 216.00, 3.78], ["M8", 259.20, 3.78], ["M8", 43.20, 14.58], ["M8", 86.40, 14.58], ["M8", 129.60, 14.58], ["M8", 172.80, 14.58], ["M8", 216.00, 14.58], ["M8", 259.20, 14.58], ["M8", 43.20, 25.38], ["M8", 86.40, 25.38], ["M8", 129.60, 25.38], ["M8", 172.80, 25.38], ["M8", 216.00, 25.38], ["M8", 259.20, 25.38], ["M8", 43.20, 36.18], ["M8", 86.40, 36.18], ["M8", 129.60, 36.18], ["M8", 172.80, 36.18], ["M8", 216.00, 36.18], ["M8", 259.20, 36.18], ["M8", 43.20, 46.98], ["M8", 86.40, 46.98], ["M8", 129.60, 46.98], ["M8", 172.80, 46.98], ["M8", 216.00, 46.98], ["M8", 259.20, 46.98], ["M8", 43.20, 57.78], ["M8", 86.40, 57.78], ["M8", 129.60, 57.78], ["M8", 172.80, 57.78], ["M8", 216.00, 57.78], ["M8", 259.20, 57.78], ["M8", 43.20, 68.58], ["M8", 86.40, 68.58], ["M8", 129.60, 68.58], ["M8", 172.80, 68.58], ["M8", 216.00, 68.58], ["M8", 259.20, 68.58], ["M8", 43.20, 79.38], ["M8", 86.40, 79.38], ["M8", 129.60, 79.38], ["M8", 172.80, 79.38], ["M8", 216.00, 79.38], ["M8", 259.20, 79.38], ["M8", 43.20, 90.18], ["M8", 86.40, 90.18], ["M8", 129.60, 90.18], ["M8", 172.80, 90.18], ["M8", 216.00, 90.18], ["M8", 259.20, 90.18], ["M8", 43.20, 100.98], ["M8", 86.40, 100.98], ["M8", 129.60, 100.98], ["M8", 172.80, 100.98], ["M8", 216.00, 100.98], ["M8", 259.20, 100.98], ["M8", 43.20, 111.78], ["M8", 86.40, 111.78], ["M8", 129.60, 111.78], ["M8", 172.80, 111.78], ["M8", 216.00, 111.78], ["M8", 259.20, 111.78], ["M8", 43.20, 122.58], ["M8", 86.40, 122.58], ["M8", 129.60, 122.58], ["M8", 172.80, 122.58], ["M8", 216.00, 122.58], ["M8", 259.20, 122.58], ["M8", 43.20, 133.38], ["M8", 86.40, 133.38], ["M8", 129.60, 133.38], ["M8", 172.80, 133.38], ["M8", 216.00, 133.38], ["M8", 259.20, 133.38]]
