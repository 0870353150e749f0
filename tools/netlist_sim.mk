# Simulator commands for the netlist simulations

# Four-state runs from an unknown start. The specify blocks of the kit's cell models
# are left out, since the netlist carries no delays.
NETLIST_SIM_THREADS := 2
NETLIST_SIM_RUN := poppy sim --threads $(NETLIST_SIM_THREADS) --seed 1 -nospecify --timescale 1ns/1ps
NETLIST_SIM_FILES := -f
NETLIST_SIM_TOP := --top
