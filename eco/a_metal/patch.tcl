# Change order A on metal alone, mapped by hand onto the base's own gates (specification, Spare cells).
#
# In the base each slot's trap complement is an AO32 of three class terms (slot 0: net6736 load-load,
# net6739 store, net6737 load-store; slot 1: net1566 load-store, net6741 load-load, net1568 store) or
# the live term _07914_, and a NOR2 with the reset drives the trap output's buffer. Revision A drops the
# load-load term of each slot. The computed patch does that with new gates, which on metal need M2 to M4
# wires from far away. Here each AO32 takes another term of its own on the load-load input, so no gate
# is added and only two pins move. The equivalence check of the final netlist against revision A's RTL
# proves the mapping.

# Slot 0
eco_connect {_36444_} A1 {net6739}

# Slot 1
eco_connect {_36455_} A2 {net1566}
