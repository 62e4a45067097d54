# TRANSMIT DEPTH TRIAL RUNS
TX_DEPTH_THREADS ?= 4

# The testbench runs of tools/sim.mk on a file list that holds a changed copy of the RTL, with the pass probe
# bound in. Arguments: log file, file list, cache folder, plusargs.
tx_depth_sim = $(POPPY) sim --top $(SIM_TOP) --seed 1 --threads $(TX_DEPTH_THREADS) --build-threads $(TX_DEPTH_THREADS) \
    --cache $(3) --timescale 1ns/1ps $(SIM_INCLUDES) $(patsubst rtl/files.f,$(2),$(SIM_SOURCES)) \
    tests/tx_stress/pass_probe.sv $(4) $(SIM_PERIOD) > $(1) 2>&1
