# mou flow settings of the 64 KB derivative, read after the base's (specification, 64 KB derivative)

# Memory macros, data array first
set macro_masters {fakeram_256x128 fakeregfile_32x46}

# Outline from the netlist: starting utilization and width over height of the core
set start_utilization 0.45
set core_aspect 2.0

# Floorplan
# One row of the sixteen data macros against the north core edge, in facing pairs around pin channels
# that share the core's width, with each macro's address, controls and clock toward the band south of it
set macro_row north
set macro_address_side band
set mouth_apron 0.0
# Soft blockages over the whole length of every pin channel, each end's reaching halfway. Logic that
# global placement put into the middle channels drew the other macros' wires through them, and global
# route ran 13,451 gcell edges over their real capacity. Repair and clock buffers may still stand there.
set mouth_depth 42.0

# Store data against the south core edge from 40% of the core width, beside the store-data pins
set store_data_x 0.40
set store_data_side edge

# Pins in the base's order on each edge, placed as in the base and scaled to the derivative's die
set pin_source build/mou/final/mou.def
set pin_min_tracks 2

# Power grid: the speed grade's M6 straps, 0.576 um at a 3.6 um pitch. The store-data grid keeps 1 um
# around its macros, since at 2 um one row's VSS rail above each stack had no via up for two strap pitches.
set m6_strap_width 0.576
set m6_pitch 3.6
set regfile_grid_halo 1.0
# An M5 mesh at 2.7 um, and store-data straps of 0.408 um with up to four vias onto each M4 pin strip.
# At SS the worst drop is at the store-data stacks, between two VDD feed columns, and most of it lies
# between a macro's pin strips and the straps above them.
set m5_pitch 2.7
set regfile_strap_width 0.408
set regfile_via_columns 4

# Placement. At 0.75 the cells packed under the middle channels, and global route ran 18% more edges
# over the adjusted capacity and lost 82 ps more slack than at 0.60.
set place_density 0.60

# Clock tree: each macro's buffer at its clock pin, fed from the nearest register leaf's input net, so that
# the macros arrive 0 to 50 ps after the registers' mean at SS. Late, they give setup to the paths into the
# macros, the tighter in setup, and cost hold only on the macros' inputs, which repair buffers. Beside the
# leaf, the pins at the row's ends saw 94 ps of slew. A BUFx12f at each store-data macro, as long as the
# drop at the stacks stays under 2% on both rails, and BUFx6f otherwise.
set macro_clock_place pin
set regfile_clock_buffer BUFx12f_ASAP7_75t_SL

# Routing. The full route after the routed repair moved hold by up to 3.8 ps, from the clock: every clock
# wire was routed again, which moved the registers' arrivals by 2.6 to 3.0 ps on average and the skew of a
# launch and capture pair by up to 3.7 ps, while the data paths moved by 0.1 ps. The clock nets keep their
# routes there, and the final wires get their own hold check, with a buffer ahead of each endpoint that is
# under the base's routed margin. A blanket margin of 12 ps had cost 1,608 more hold buffers.
set keep_clock_routes 1
set final_hold_margin 4.0

# Path groups of the reports: the fill and eviction ports, whose paths cross the macro row
set port_groups {fill-and-evict {fl_* ev_*}}

# Spare cells: the bank arbitration ends on the derivative's data macros. The pin channels' rows reach
# 86 um from the band, so every row island carries all the rare kinds.
set spare_hot_units {
    alias_trap {registers {u_alias.group_* u_alias.pair_* u_alias.clear_q*} ports {tr_trap*} macro_pins {}}
    bank_arbitration {registers {u_arbiter.*} ports {} macro_pins {fakeram_256x128/ce_in fakeram_256x128/we_in}}
}
set spare_hot_islands {alias_trap 11 bank_arbitration 4}
set spare_row_islands 32
set spare_rare_per_island 13
