# RECEIVE AND TRANSMIT FIFO STRESS RUNS
STRESS_THREADS ?= 4

# Arguments: log file, top, cache folder, parameters of the top as NAME=VALUE, sources and plusargs.
stress_sim = $(POPPY) sim --top $(2) --seed 1 --threads $(STRESS_THREADS) --build-threads $(STRESS_THREADS) \
    --cache $(3) --timescale 1ns/1ps $(addprefix -G,$(4)) $(5) > $(1) 2>&1
