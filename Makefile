SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sennar_fhp.toml

# The core_clk period of the design file, which the simulator and stress runs take by default.
CORE_PERIOD_NS := $(shell python3 scripts/core_period.py --ns)

.DEFAULT_GOAL := help

help:
	@echo "make ci         checks of every landing (core period, sign-off function checks, the testbench at 941.2 ps, window sweeps, flow to placement, equivalence, early sign-off)"
	@echo "make period-check  the design file and the functional constraints give core_clk the same period"
	@echo "make synth      synthesized netlist"
	@echo "make pnr        placed design with scan chains"
	@echo "make route      routed design, GDS"
	@echo "make signoff    the layout and views rebuilt, the sign-off run (SIGNOFF_FLAGS=--record renews runs/signoff.csv) and every own check on the layout"
	@echo "make release    the release run of the sign-off command, with the views and block timing that its faults read"
	@echo "make directed   the directed runs beside the locked testbench; directed-cases sees each fail with its mend taken out"
	@echo "make handoff    the views for the chip (after make route)"
	@echo "make handoff-check  the abstract against the layout, and every timed pin of each Liberty view against the block"
	@echo "make handoff-check-cases  damaged views, each of which the hand-off checks must fail"
	@echo "make lef-compare  the built abstract against release 1.1.1's, outline and every pin shape"
	@echo "make views      copy the built views into views/ for a release commit"
	@echo "make handoff-sdc-check  the chip's constraint copies against the ports' slacks of the sign-off run (after make signoff)"
	@echo "make reference-check  the committed reference registers against the sign-off run's"
	@echo "make chip-lane-check  the lane hand-off table timed at a chip top through the Liberty views alone"
	@echo "make layout-compare  a rebuilt layout against LAYOUT_REFERENCE: DEF byte for byte, GDS record by record"
	@echo "make picture    the routed layout picture"
	@echo "make model      protocol models (outside CI)"
	@echo "make sim        every testbench run in the simulator"
	@echo "make stress     receive FIFO stress runs in the simulator"
	@echo "make ul-stream-check  the frame buffer alone under every ul_axis_tready pattern, its port trace against the RTL before the registered pop"
	@echo "make stress-tx  transmit credit loop stress runs at depths 16 and 8"
	@echo "make tx-depth-trial  the twelve testbench runs with 8 transmit FIFO entries, and the pass end at 16 and 8"
	@echo "make window-sweeps   both sides of each classification and lock boundary in test=window and test=lock"
	@echo "make window-sweeps-periods  the window sweeps at each core period of WINDOW_PERIODS"
	@echo "make sim-periods  the twelve testbench runs at each core period of SIM_PERIODS (0.9412, 0.87, 0.8 ns)"
	@echo "make speed-survey CORE_PERIOD_PS=941.2  synthesis to global route at another core period, with its path families"
	@echo "make lane-cells-check  every pin of a lane on the same cells in the routed layout"
	@echo "make power-periods POWER_SIGNOFF=build/signoff/<run>  power at 941.2 and 800 ps on the routed layout with that run's parasitics, beside sign-off's figure"
	@echo "make power-periods-check-cases  damaged power reports, each of which the power table must refuse"
	@echo "make mutant-survivors  the survivors of the release 1.1 mutant check, each killed, proved or listed"
	@echo "make classify-check  downlink classes decided around a strobe against the reference model"
	@echo "make classify-check-cases  classifier copies with a late index of N, each of which must fail"
	@echo "make dl-stream-check  dl_axis beats under stalls and back-pressure, and every cycle against the parent RTL with the present classifier"
	@echo "make dl-stream-check-cases  parser copies that the stream check must fail"

# TOOLS AND STAGES
include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include flow/route.mk
include mk/picture.mk
include mk/handoff.mk
include mk/handoff_sdc.mk
include mk/chip_check.mk
include mk/layout_compare.mk
include mk/lane_cells.mk
include tools/sim.mk
include mk/stress.mk
include tools/stress.mk
include mk/gls.mk
include tools/gls.mk
include mk/power.mk
include tools/power.mk
include mk/model.mk
include mk/survey.mk
include mk/ul_stream.mk
include tools/ul_stream.mk
include mk/classify.mk
include mk/directed.mk
include tools/directed.mk

# FUNCTION
# The bench, its structure and the mutants, as sign-off runs them.
check-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The scan stitch stage writes the placed netlist beside its database.
$(PNR_DIR)/sennar_fhp.placed.v: $(PNR_DIR)/scan_stitch.odb
	@test -f $@

# EARLY SIGN-OFF
# Constraints and taps on the placed design with its chains stitched.
check-early: $(PNR_DIR)/detail_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/detail_place.def --out build/signoff/early

# CORE PERIOD
# The design file and the functional constraints must give core_clk the same period; a copy of the
# constraints at another period must fail.
period-check:
	python3 scripts/core_period.py
	@mkdir -p build/period
	@sed 's/^set core_period .*/set core_period 941.2/' constraints/sennar_fhp_func.sdc > build/period/other.sdc
	@if python3 scripts/core_period.py --constraints build/period/other.sdc > /dev/null; then \
	    echo "constraints at 941.2 ps: expected a failure"; exit 1; fi
	@echo "period check: the constraints at 941.2 ps fail as they should"

# CI
# Sign-off's bench runs the twelve at the design file's period; the testbench runs here add the released
# 941.2 ps, and make signoff adds 870 ps.
CI_SIM_PERIODS := 0.9412

ci: period-check check-function ci-sim-periods directed directed-cases window-sweeps pnr pnr-check pnr-check-cases \
    check-early equiv-placed
	@echo "CI PASS"

ci-sim-periods:
	$(MAKE) --no-print-directory sim-periods SIM_PERIODS="$(CI_SIM_PERIODS)"

# SIGN-OFF
# The layout and views are rebuilt, the sign-off command runs with SIGNOFF_FLAGS (--record renews
# runs/signoff.csv), and the own checks that it does not make follow with its parasitics. Only SIGNOFF PASS
# with every own check passing is signed off.
SIGNOFF_OUT := build/signoff/sennar_fhp
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# The run compares the committed views with the ones built here, so the views are made first.
signoff: route handoff
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    > $(SIGNOFF_OUT).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT).log | tail -1); \
	echo "verdict: $${verdict:-none}"; \
	[[ "$$verdict" == "SIGNOFF PASS"* ]]
	$(MAKE) signoff-checks ROUTE_SPEF_DIR=$(CURDIR)/$(SIGNOFF_OUT)/parasitics

# The own checks on the layout.
signoff-checks: period-check directed directed-cases pnr-check pnr-check-cases route-check slvt-check clock-check lane-table lane-cells-check gls \
    hold-classes handoff-check handoff-check-cases lef-compare reference-check signoff-sim-periods window-sweeps-periods

# Hold by path class in the sign-off run's timing tables, at least the 5 ps that flat timing at the chip may
# use up. The same tables against a floor of 1 ns must fail.
hold-classes:
	python3 scripts/hold_classes.py signoff=$(SIGNOFF_OUT)
	@if python3 scripts/hold_classes.py --min-slack 1000 signoff=$(SIGNOFF_OUT) > /dev/null; then \
	    echo "hold classes at a 1 ns floor: expected a failure"; exit 1; fi
	@echo "hold classes: a 1 ns floor fails as it should"

# The testbench at the released 941.2 ps and at 870 ps, besides the design file's period that sign-off runs.
signoff-sim-periods:
	$(MAKE) --no-print-directory sim-periods SIM_PERIODS="0.9412 0.87"

# RELEASE
# The release bars on the routed layout, with the views and the block timing that the planted view faults
# read made first.
RELEASE_OUT := build/signoff/release

release: route handoff handoff-check
	@mkdir -p $(dir $(RELEASE_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT) 2>&1 | tee $(RELEASE_OUT).log; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(RELEASE_OUT).log | tail -1); \
	    echo "verdict: $${verdict:-none}"; [[ "$$verdict" == "SIGNOFF PASS"* ]]

.PHONY: help period-check check-function check-bench check-early ci ci-sim-periods signoff signoff-checks hold-classes \
    signoff-sim-periods release
