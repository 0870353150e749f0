# mou flow settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# Outline fixed at RTL freeze, in um (specification, RTL freeze)
set die_width 275.13
set die_height 138.78
set core_margin_rows 4
set west_band_share 0.8
set pin_channel 10.0
set macro_halo 2.0
set mouth_depth 10.0
set tap_distance 25
set pin_corner_avoidance 2.0

# Power grid
set rail_pitch 0.54
set mesh_pitch 5.4
set strap_pitch 10.8
set pin_strap_pitch 21.6
set upper_cut_pitch 0.078

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
set scan_chains {clk 7 pclk 1}
set scan_port_of_chain {clk {0 1 2 3 4 5 6} pclk {7}}
