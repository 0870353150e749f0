# Simulator commands for the testbench

# Four-state simulator, pinned to two threads; it compiles and runs in one call
SIM_THREADS := 2
SIM_RUN := poppy sim --threads $(SIM_THREADS) --seed 1
SIM_FILES := -f
SIM_TOP := --top

# Verilator, as sign-off builds the bench, with registers and memories from random values
VERILATOR_BUILD := verilator --binary --timing -j $(SIM_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique
VERILATOR_FILES := -f
VERILATOR_TOP := --top-module
VERILATOR_DIR := -Mdir
VERILATOR_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7
