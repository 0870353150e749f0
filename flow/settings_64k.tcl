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

# Store data against the south core edge from 40% of the core width, beside the store-data pins
set store_data_x 0.40
set store_data_side edge

# Pins in the base's order on each edge, placed as in the base and scaled to the derivative's die
set pin_source build/mou/final/mou.def
set pin_min_tracks 2

# Power grid: the speed grade's M6 straps, 0.576 um at a 3.6 um pitch
set m6_strap_width 0.576
set m6_pitch 3.6

# Placement
set place_density 0.75

# Spare cells: the bank arbitration ends on the derivative's data macros. The pin channels' rows reach
# 86 um from the band, so every row island carries all the rare kinds.
set spare_hot_units {
    alias_trap {registers {u_alias.group_* u_alias.pair_* u_alias.clear_q*} ports {tr_trap*} macro_pins {}}
    bank_arbitration {registers {u_arbiter.*} ports {} macro_pins {fakeram_256x128/ce_in fakeram_256x128/we_in}}
}
set spare_hot_islands {alias_trap 11 bank_arbitration 4}
set spare_row_islands 28
set spare_rare_per_island 13
