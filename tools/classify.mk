# DOWNLINK BENCHES
POPPY ?= poppy
DOWNLINK_THREADS ?= 4

# Arguments: log file, top, cache folder, sources and plusargs.
downlink_sim = $(POPPY) sim --top $(2) --seed 1 --threads $(DOWNLINK_THREADS) --build-threads $(DOWNLINK_THREADS) \
    --cache $(3) --timescale 1ns/1ps $(4) > $(1) 2>&1

# A macro for the bench's source, as the simulator takes it.
downlink_define = -D$(1)
