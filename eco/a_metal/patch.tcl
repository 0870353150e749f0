# Change order A on metal alone, mapped by hand onto the base's own gates (specification, Spare cells).
#
# The patch that the stage computes for revision A drives the two trap outputs' buffers and the cancel term
# from two new AO21 and two new NOR2 gates, fed from the group register logic some 140 um away. On metal
# that patch needs long M2 to M4 wires and misses setup. The change needs no new gate: in the base, each
# slot's AO32 ANDs three terms (slot 0: net5150, net1605, net7604; slot 1: net5153, net5156, net5157), and
# revision A drops the first. net7604 buffers _07913_ and net5157 buffers net1609, the terms that the
# computed patch keeps. So each AO32 takes its second term on its first input as well, and each NAND2 that
# forms the trap output's complement from the first two terms takes the second term on both inputs. The
# equivalence check of the final netlist against revision A's RTL proves the mapping.

# Slot 0
eco_connect {_36341_} A1 {net1605}
eco_connect {remap7905} B {net1605}

# Slot 1
eco_connect {_36352_} A1 {net5156}
eco_connect {remap7909} A {net5156}
