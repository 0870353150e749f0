# mou flow settings of the compact derivative, read after the base's (specification, Compact derivative)

# Outline from the netlist: starting utilization and width over height of the core
set start_utilization 0.55
set core_aspect 2.0
set core_area_limit 30480

# Floorplan
set column_gap 0.0
set east_band 12.0
set store_data_band west

# Pins where the 850 MHz base has them, scaled along each edge to the derivative's die
set pin_source build/mou/final/mou.def
set pin_min_tracks 2

# Power grid: the speed grade's M6 straps, 0.576 um at a 3.6 um pitch
set m6_strap_width 0.576
set m6_pitch 3.6
