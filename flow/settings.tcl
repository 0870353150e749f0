# mou flow settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Memory macros, data array first, whose views the stages read in this order
set macro_masters {fakeram_256x64 fakeregfile_32x46}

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

# Clock tree
# Each macro clock pin gets a buffer of its own, placed beside the nearest register leaf (leaf) or at the
# pin (pin), and fed from that leaf's input net or, where a trunk is given, from the trunk. A trunk names
# its repeaters' master, their height y in um, and the span in x within which clock pins share a repeater
# (group_span).
set macro_clock_place leaf
set macro_clock_buffer BUFx12_ASAP7_75t_SL
# The store-data macros stand in the narrow channels where the static drop peaks, so their clock buffers
# are smaller: a BUFx12 on a channel row raised the drop there to 2.07%, over the 2% limit.
set regfile_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_parent_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_trunk {}
# Gated macro clocks (specification, Low-power revision): each gate is fed one level above the leaf nearest
# its pin and drives the pin's own buffer (off in the released levels)
set macro_clock_gates 0
set macro_gate_master ICGx2_ASAP7_75t_SL

# Scan
set scan_chains {clk 7 pclk 1}
set scan_port_of_chain {clk {0 1 2 3 4 5 6} pclk {7}}

# Spare cells (specification, Spare cells)
# Kinds by function, as the change orders used them. The full set goes beside the units that late changes
# touch, in the fastest threshold; the common set and a turn of the rare kinds go elsewhere.
set spare_full_kinds {INVx1 INVx1 INVx1 BUFx2 BUFx2 BUFx4 NAND2x1 NOR2x2 AND3x1 AND4x1 AND5x1 OR2x2 OR4x1 OR5x1
    AOI21x1 OAI21x1 OAI22x1 AO21x1 AO32x1 AO221x1 AO331x1 AO332x1 OA21x2 OA22x2 OA211x2 OA331x1 OA332x1}
set spare_common_kinds {INVx1 INVx1 BUFx2 NAND2x1 NOR2x2 AOI21x1 OAI21x1 OAI22x1 AO21x1 AO32x1 AO221x1}
set spare_rare_kinds {AND3x1 AND4x1 AND5x1 OR2x2 OR4x1 OR5x1 AO331x1 AO332x1 OA21x2 OA22x2 OA211x2 OA331x1 OA332x1}
set spare_rare_per_island 3
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_hot_flavor SL
set spare_flavor R
set spare_tie_fanout 24
set spare_island_width 4.0
set spare_hot_units {
    alias_trap {registers {u_alias.group_* u_alias.pair_* u_alias.clear_q*} ports {tr_trap*} macro_pins {}}
    bank_arbitration {registers {u_arbiter.*} ports {} macro_pins {fakeram_256x64/ce_in fakeram_256x64/we_in}}
}
set spare_hot_islands {alias_trap 10 bank_arbitration 4}
set spare_row_islands 16
set spare_hot_limit 30.0
set spare_row_limit 35.0
set spare_rare_limit 80.0

# Routing: clock nets whose pins stay put keep their routes through the routed repair (off in the base)
set keep_clock_routes 0
# Hold margin, in ps, checked and mended on the final wires (none in the base)
set final_hold_margin ""
set final_hold_buffer BUFx2_ASAP7_75t_R
set final_hold_setup_room 40.0

# Issue compare after the routed repair (path-group run record, Tightest paths): RVT cells on its paths
# within the margin, in ps, go to LVT
set issue_margin 50
set issue_path_count 200
