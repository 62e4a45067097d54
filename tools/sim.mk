# TESTBENCH RUNS
POPPY ?= poppy
VERILATOR ?= verilator
SIM_DIR := build/sim
SIM_TOP := sennar_fhp_tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= $(CORE_PERIOD_NS)
SIM_PERIOD := +period_ns=$(SIM_PERIOD_NS)
SIM_SOURCES := -f rtl/files.f tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv \
    tb/models/fakeram_256x64.sv model/fhp_ref_pkg.sv tb/fhp_tb_pkg.sv tb/sennar_fhp_tb.sv
SIM_INCLUDES := -Itests/cases
SIM_DEPS := rtl/files.f $(shell cat rtl/files.f) $(wildcard tb/*.sv tb/models/*.sv model/*.sv tests/cases/*.svh)

# Runs are named as sign-off names them ("test=lock,seed=7") from the plusargs in design.json.
# Give SIM_RUNS on the command line to repeat one, for example SIM_RUNS=test=lock,seed=12.
SIM_RUNS ?= $(shell python3 -c 'import json; [print(",".join(a.lstrip("+") for a in p.split())) \
    for p in json.load(open("design.json"))["bench"]["plusargs"]]')

# A run passes when it exits 0 and its last BENCH line is BENCH PASS; a run that never reaches that
# line fails, whatever the reason.
define sim_verdict
	status=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $(1); then \
	    pass=$$((pass + 1)); verdict=pass; \
	else \
	    fail=$$((fail + 1)); verdict=fail; \
	fi; \
	echo "$(2) $$run: $$verdict, exit $$status, $$(grep -E '^FIGURE|%Error|^ERROR' $(1) | head -3 | tr '\n' ' ')"
endef

# Four-state runs in Poppy.
sim: $(SIM_DEPS)
	@mkdir -p $(SIM_DIR)/poppy
	@pass=0; fail=0; \
	for run in $(SIM_RUNS); do \
	    $(POPPY) sim --top $(SIM_TOP) --seed 1 --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache \
	        --timescale 1ns/1ps $(SIM_INCLUDES) $(SIM_SOURCES) +$${run//,/ +} $(SIM_PERIOD) \
	        > $(SIM_DIR)/poppy/$$run.log 2>&1; \
	    $(call sim_verdict,$(SIM_DIR)/poppy/$$run.log,sim); \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Two-state runs in Verilator, built once and run from the project root as sign-off runs them.
$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DEPS)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) $(SIM_INCLUDES) \
	    $(SIM_SOURCES) --Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	@pass=0; fail=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	    $(SIM_DIR)/verilator/$(SIM_TOP) +$${run//,/ +} $(SIM_PERIOD) > $(SIM_DIR)/verilator/$$run.log 2>&1; \
	    $(call sim_verdict,$(SIM_DIR)/verilator/$$run.log,sim-verilator); \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

.PHONY: sim sim-verilator

# The twelve runs at each core period of SIM_PERIODS, from one build. A run passes only if it also reports
# the period it was given.
SIM_PERIODS ?= 0.9412 0.87 0.8

sim-periods: $(SIM_DIR)/verilator/$(SIM_TOP)
	@pass=0; fail=0; \
	for period in $(SIM_PERIODS); do \
	    mkdir -p $(SIM_DIR)/verilator/p$$period; start=$$(date +%s.%N); \
	    for run in $(SIM_RUNS); do \
	        log=$(SIM_DIR)/verilator/p$$period/$$run.log; \
	        $(SIM_DIR)/verilator/$(SIM_TOP) +$${run//,/ +} +period_ns=$$period > $$log 2>&1; \
	        status=$$?; \
	        last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	        given=$$(sed -n 's/.*core_clk \([0-9.]*\) ns requested.*/\1/p' $$log | head -1); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log && [ -n "$$given" ] && \
	            awk -v a=$$given -v b=$$period 'BEGIN { exit !(a - b < 1e-6 && b - a < 1e-6) }'; then \
	            pass=$$((pass + 1)); verdict=pass; \
	        else \
	            fail=$$((fail + 1)); verdict=fail; \
	        fi; \
	        echo "sim-periods $$period $$run: $$verdict, exit $$status, period $${given:-not reported}," \
	            "$$(grep -E '^FIGURE|%Error|^ERROR' $$log | head -3 | tr '\n' ' ')"; \
	    done; \
	    echo "period $$period ns: runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

.PHONY: sim-periods
