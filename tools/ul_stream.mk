# FRAME BUFFER STREAM RUNS
UL_STREAM_THREADS ?= 4

# Arguments: log file, cache folder, sources and plusargs.
ul_stream_sim = $(POPPY) sim --top ul_stream_tb --seed 1 --threads $(UL_STREAM_THREADS) \
    --build-threads $(UL_STREAM_THREADS) --cache $(2) --timescale 1ns/1ps $(3) > $(1) 2>&1
