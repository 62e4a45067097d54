# RECEIVE FIFO STRESS RUNS
STRESS_THREADS ?= 4

# Arguments: log file, sources and plusargs.
stress_sim = $(POPPY) sim --top stress_tb --seed 1 --threads $(STRESS_THREADS) --build-threads $(STRESS_THREADS) \
    --cache $(STRESS_DIR)/cache --timescale 1ns/1ps $(2) > $(1) 2>&1
