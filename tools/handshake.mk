# HANDSHAKE MODEL BENCH
POPPY ?= poppy
HANDSHAKE_SIM_THREADS ?= 1

# Arguments: log file, seed, depth, sources and plusargs. The pair starts from a random state drawn from the
# seed, and its own assertions stay on.
handshake_sim = $(POPPY) sim --top fhp_handshake_tb --seed $(2) -G DEPTH=$(3) --threads $(HANDSHAKE_SIM_THREADS) \
    --build-threads 4 --two-state=random:$(2) --two-state-module fhp_handshake_pair \
    --cache $(HANDSHAKE_DIR)/bench/cache --timescale 1ns/1ps $(4) > $(1) 2>&1

# WINDOW SWEEP RUNS
# Arguments: log file, build folder, sources and plusargs. The locked testbench runs as make sim runs it,
# with the sweep probe as a second top.
window_sim = $(POPPY) sim --top $(SIM_TOP) --top window_probe --seed 1 --threads $(SIM_THREADS) \
    --cache $(2)/cache --timescale 1ns/1ps $(3) > $(1) 2>&1
