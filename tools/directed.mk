# DIRECTED RUNS
POPPY ?= poppy
DIRECTED_THREADS ?= 4

# Arguments: log file, cache folder, top module, sources and plusargs.
directed_sim = $(POPPY) sim --top $(3) --seed 1 --threads $(DIRECTED_THREADS) \
    --build-threads $(DIRECTED_THREADS) --cache $(2) --timescale 1ns/1ps $(4) > $(1) 2>&1
