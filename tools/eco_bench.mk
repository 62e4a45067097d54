# ECO DIRECTED RUNS
POPPY ?= poppy
ECO_BENCH_THREADS ?= 4

# Arguments: log file, cache folder, sources and plusargs.
eco_bench_sim = $(POPPY) sim --top restart_tb --seed 1 --threads $(ECO_BENCH_THREADS) \
    --build-threads $(ECO_BENCH_THREADS) --cache $(2) --timescale 1ns/1ps $(3) > $(1) 2>&1
