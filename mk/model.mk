MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := reorder_protocol playout_pipe
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-faults model-checker-tool

model-checker-tool:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | model-checker-tool
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# A checker cut off by the time limit counts as failed.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@passed=0; failed=0; \
	for checker in $^; do \
	  timeout $(MODEL_TIME_LIMIT) $$checker > $$checker.log 2>&1; \
	  status=$$?; \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$checker.log | tr -s ' \t' ' '); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$checker.log; then \
	    echo "model $$(basename $$checker): pass,$$states"; passed=$$((passed + 1)); \
	  else \
	    echo "model $$(basename $$checker): FAIL (exit $$status, see $$checker.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-faults: | model-checker-tool
	$(MODEL_DIR)/faults.sh $(MODEL_BUILD)/faults $(MODEL_THREADS) $(MODEL_TIME_LIMIT)

# HANDSHAKE
# One crossing pair is synthesized to gates, and its state graph is searched from every start state.
HANDSHAKE_DIR ?= build/handshake
HANDSHAKE_MODEL := model/handshake
HANDSHAKE_DEPTHS ?= 16 8
HANDSHAKE_THREADS := 4
HANDSHAKE_SEEDS ?= 1 2 3
HANDSHAKE_EVENTS ?= 20000
HANDSHAKE_PYTHON := $(HANDSHAKE_DIR)/venv/bin/python
HANDSHAKE_RTL := rtl/fhp_sync2.sv rtl/fhp_reset_sync.sv rtl/fhp_cdc_link.sv rtl/fhp_clock_gate.sv rtl/fhp_cdc_fifo.sv
HANDSHAKE_CELLS := tb/models
HANDSHAKE_BENCH := $(HANDSHAKE_RTL) $(HANDSHAKE_CELLS)/ICGx1_ASAP7_75t_R.sv $(HANDSHAKE_MODEL)/fhp_handshake_pair.sv \
    $(HANDSHAKE_MODEL)/fhp_handshake_tb.sv
HANDSHAKE_RUNS := $(foreach depth,$(HANDSHAKE_DEPTHS),$(foreach seed,$(HANDSHAKE_SEEDS),$(HANDSHAKE_DIR)/bench/run$(depth)-$(seed).log))

include tools/handshake.mk

.PHONY: model-handshake model-handshake-faults

$(HANDSHAKE_PYTHON):
	python3 -m venv $(HANDSHAKE_DIR)/venv
	$(HANDSHAKE_DIR)/venv/bin/pip install --quiet oxidd==0.13.0

# The storage is written through clock gates that read the pointers but feed nothing back, so with the
# read data left open it drops out of the netlist together with the gates.
$(HANDSHAKE_DIR)/pair%.json: $(HANDSHAKE_RTL) $(HANDSHAKE_CELLS)/ICGx1_ASAP7_75t_R.sv \
    $(HANDSHAKE_MODEL)/fhp_handshake_pair.sv $(HANDSHAKE_MODEL)/synth.tcl
	mkdir -p $(@D)
	HANDSHAKE_RTL=$(CURDIR)/rtl HANDSHAKE_CELLS=$(CURDIR)/$(HANDSHAKE_CELLS) HANDSHAKE_DEPTH=$* HANDSHAKE_NETLIST=$@ \
	    yosys -q -l $(HANDSHAKE_DIR)/pair$*.log -c $(HANDSHAKE_MODEL)/synth.tcl > /dev/null

# Runs are named by depth and seed (run16-1). The bench prints every register after every event. A run
# that stops before its last line leaves no log.
$(HANDSHAKE_DIR)/bench/run%.log: $(HANDSHAKE_BENCH)
	mkdir -p $(@D)
	$(call handshake_sim,$@.new,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)),\
	    $(HANDSHAKE_BENCH) +events=$(HANDSHAKE_EVENTS))
	grep -q '^BENCH DONE$$' $@.new
	mv $@.new $@

# The link scope does not depend on the depth, and only its set reached forward from power-up is small
# enough to count. Each check must close with RESULT PASS, and every bench run must replay on the model
# of its own depth without a mismatch.
model-handshake: $(foreach depth,16 $(HANDSHAKE_DEPTHS),$(HANDSHAKE_DIR)/pair$(depth).json) $(HANDSHAKE_RUNS) \
    | $(HANDSHAKE_PYTHON)
	@passed=0; failed=0; \
	for check in link:16 $(addprefix fifo:,$(HANDSHAKE_DEPTHS)); do \
	  scope=$${check%:*}; depth=$${check#*:}; \
	  log=$(HANDSHAKE_DIR)/$$scope$$depth.log; \
	  forward=; [ $$scope = fifo ] || forward=--forward; \
	  $(HANDSHAKE_PYTHON) $(HANDSHAKE_MODEL)/handshake.py $(HANDSHAKE_DIR)/pair$$depth.json \
	    --scope $$scope --depth $$depth --threads $(HANDSHAKE_THREADS) $$forward > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(recovery|states just|bound|safety|reachable|observed|time)' $$log | grep -v '^safety pass' | sed "s/^/  /"; \
	  if [ $$status -eq 0 ] && grep -q '^RESULT PASS$$' $$log; then \
	    echo "model-handshake $$scope $$depth: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "model-handshake $$scope $$depth: FAIL (exit $$status, see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for run in $(HANDSHAKE_RUNS); do \
	  name=$$(basename $$run .log); depth=$${name#run}; depth=$${depth%-*}; \
	  log=$${run%.log}.replay.log; \
	  $(HANDSHAKE_PYTHON) $(HANDSHAKE_MODEL)/handshake.py $(HANDSHAKE_DIR)/pair$$depth.json --scope fifo \
	    --depth $$depth --threads $(HANDSHAKE_THREADS) --replay $$run > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "model-handshake replay $$name: pass, $$(grep '^replay:' $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "model-handshake replay $$name: FAIL (exit $$status, see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The replay fault needs a run at depth 16.
model-handshake-faults: $(HANDSHAKE_DIR)/bench/run16-$(firstword $(HANDSHAKE_SEEDS)).log | $(HANDSHAKE_PYTHON)
	$(HANDSHAKE_MODEL)/faults.sh $(HANDSHAKE_DIR)/faults $(HANDSHAKE_PYTHON) $(HANDSHAKE_THREADS) $<

# WINDOW SWEEPS
# The runs test=window and test=lock with a probe beside the testbench, on a copy of the RTL with the
# transmit FIFO depth given, at the core period of SIM_PERIOD_NS. Each sweep must reach both sides of its
# boundary.
WINDOW_DIR ?= build/window/p$(SIM_PERIOD_NS)
WINDOW_PERIODS ?= 0.9412 0.87 0.8
WINDOW_TX_DEPTH ?= 16
WINDOW_RUN := $(WINDOW_DIR)/tx$(WINDOW_TX_DEPTH)
WINDOW_LOGS := $(WINDOW_RUN)/window.log $(WINDOW_RUN)/lock.log
WINDOW_TABLE := python3 scripts/window_sweeps.py table

.PHONY: window-sweeps window-sweeps-cases window-sweeps-periods

$(WINDOW_RUN)/rtl/files.f: rtl/files.f $(shell cat rtl/files.f)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(shell cat rtl/files.f) $(@D)
	sed -i 's/^\(  parameter int TX_FIFO_DEPTH = \)[0-9]*,$$/\1$(WINDOW_TX_DEPTH),/' $(@D)/sennar_fhp.sv
	grep -q '^  parameter int TX_FIFO_DEPTH = $(WINDOW_TX_DEPTH),$$' $(@D)/sennar_fhp.sv
	sed 's#^rtl/#$(@D)/#' rtl/files.f > $@

$(WINDOW_RUN)/window_probe.sv: scripts/window_sweeps.py
	mkdir -p $(@D)
	python3 scripts/window_sweeps.py probe $@

$(WINDOW_RUN)/%.log: $(WINDOW_RUN)/rtl/files.f $(WINDOW_RUN)/window_probe.sv $(SIM_DEPS)
	$(call window_sim,$@.new,$(WINDOW_RUN),$(SIM_INCLUDES) -f $(WINDOW_RUN)/rtl/files.f \
	    $(filter-out -f rtl/files.f,$(SIM_SOURCES)) $(WINDOW_RUN)/window_probe.sv +test=$* $(SIM_PERIOD))
	mv $@.new $@

window-sweeps: $(WINDOW_LOGS)
	@$(WINDOW_TABLE) --window $(WINDOW_RUN)/window.log --lock $(WINDOW_RUN)/lock.log \
	    --points $(WINDOW_RUN)/points.txt | tee $(WINDOW_RUN)/sweeps.txt; exit $${PIPESTATUS[0]}

window-sweeps-periods:
	@for period in $(WINDOW_PERIODS); do \
	    echo "window sweeps at $$period ns"; \
	    $(MAKE) --no-print-directory window-sweeps SIM_PERIOD_NS=$$period WINDOW_DIR=build/window/p$$period || exit 1; \
	done

# Doctored logs that the table must refuse: the latest edge all on time, a bench that failed, and a run cut
# off before the packet records.
window-sweeps-cases: $(WINDOW_LOGS)
	@mkdir -p $(WINDOW_RUN)/cases
	@sed 's/^\(PROBE count .* stream=2 class=\)late$$/\1ontime/' $(WINDOW_RUN)/window.log > $(WINDOW_RUN)/cases/edge_one_side.log
	@sed 's/^BENCH PASS$$/BENCH FAIL/' $(WINDOW_RUN)/lock.log > $(WINDOW_RUN)/cases/bench_failed.log
	@sed '/^PROBE record /,$$d' $(WINDOW_RUN)/lock.log > $(WINDOW_RUN)/cases/cut_short.log
	@passed=0; failed=0; \
	for case in edge_one_side:window:'latest edge.*every point on one side' \
	    bench_failed:lock:'the bench did not pass' cut_short:lock:'no end of the packet records'; do \
	  name=$${case%%:*}; rest=$${case#*:}; test=$${rest%%:*}; expected=$${rest#*:}; \
	  window=$(WINDOW_RUN)/window.log; lock=$(WINDOW_RUN)/lock.log; \
	  if [ $$test = window ]; then window=$(WINDOW_RUN)/cases/$$name.log; else lock=$(WINDOW_RUN)/cases/$$name.log; fi; \
	  $(WINDOW_TABLE) --window $$window --lock $$lock > $(WINDOW_RUN)/cases/$$name.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE "$$expected" $(WINDOW_RUN)/cases/$$name.out; then \
	    echo "window-sweeps case $$name: refused, $$(grep -m1 -E "$$expected" $(WINDOW_RUN)/cases/$$name.out | sed 's/^ *//')"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "window-sweeps case $$name: MISSED (exit $$status, see $(WINDOW_RUN)/cases/$$name.out)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
