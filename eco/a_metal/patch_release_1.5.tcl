# Change order A on metal alone, mapped by hand onto the spare cells of the base of release 1.5 (specification,
# Spare cells). Its instance and net names are that base's, so it runs at commit 049bcf0 and not on later bases.
#
# The patch that the stage computes for revision A replaces the two trap inverters' drivers by AOI21
# gates and the cancel term by a NOR2 of them. Mapped that way, the two trap nets change drivers, and the
# router takes their wires off whole, up to M6. This mapping keeps both inverters and their output nets as
# they are and moves the inversion in front of them: each inverter's input comes from a spare AO21
# (A1 & A2 | B, the complement of the AOI21), and the cancel term, NOR of the two AOI21 outputs, is the
# AND of the two AO21 outputs, in a spare AND3 with one input doubled. The equivalence check of the final
# netlist against revision A's RTL proves the mapping.
#
# The old AO32 outputs _07912_ and _07922_ keep their other readers and lose only the inverters' inputs.

eco_net {eco_a_metal_net_1}
eco_net {eco_a_metal_net_2}
eco_net {eco_a_metal_net_3}
eco_cell {eco_a_metal_cell_1} AO21x1_ASAP7_75t_SL
eco_cell {eco_a_metal_cell_2} AO21x1_ASAP7_75t_SL
eco_cell {eco_a_metal_cell_3} AND3x1_ASAP7_75t_SL
eco_place_as {eco_a_metal_cell_1} {_36339_}
eco_place_as {eco_a_metal_cell_2} {_36350_}

# First trap output: the AO21 takes the three inputs of the computed patch's first AOI21
eco_connect {eco_a_metal_cell_1} A1 {net8567}
eco_connect {eco_a_metal_cell_1} A2 {net8566}
eco_connect {eco_a_metal_cell_1} B {_07911_}
eco_connect {eco_a_metal_cell_1} Y {eco_a_metal_net_1}
eco_connect {_36339_} A {eco_a_metal_net_1}

# Second trap output: the same with the second AOI21's inputs
eco_connect {eco_a_metal_cell_2} A1 {net1583}
eco_connect {eco_a_metal_cell_2} A2 {net6792}
eco_connect {eco_a_metal_cell_2} B {_07911_}
eco_connect {eco_a_metal_cell_2} Y {eco_a_metal_net_2}
eco_connect {_36350_} A {eco_a_metal_net_2}

# The computed patch's NOR2 of the two AOI21 outputs, as the AND of the two AO21 outputs
eco_connect {eco_a_metal_cell_3} A {eco_a_metal_net_1}
eco_connect {eco_a_metal_cell_3} B {eco_a_metal_net_2}
eco_connect {eco_a_metal_cell_3} C {eco_a_metal_net_2}
eco_connect {eco_a_metal_cell_3} Y {eco_a_metal_net_3}
eco_connect {_36338_} B1 {eco_a_metal_net_3}
eco_connect {_36338_} B2 {eco_a_metal_net_3}
eco_connect {_36349_} B1 {eco_a_metal_net_3}
eco_connect {_36349_} B2 {eco_a_metal_net_3}
