# Array size of the 64 KB derivative for the netlist testbenches
+define+MOU_ARRAY_KB=64
