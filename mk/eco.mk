# RELEASE 1.3 SOURCES
# The frozen RTL and testbench stay as release 1.2 left them. The change is a patch in eco/ that is applied
# to a copy here, and the copy is made again when the checksum of its inputs changes. ECO_PATCHES can drop a
# half of the patch, which the ECO's sign-off fault does.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_COPIED := rtl/files.f $(shell cat rtl/files.f) tb/fhp_tb_pkg.sv tb/sennar_fhp_tb.sv

$(ECO_SRC)/sources.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCHES)'; sha256sum $(ECO_COPIED) $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/rtl/files.f: $(ECO_SRC)/sources.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(shell cat rtl/files.f) $(ECO_SRC)/rtl/
	cp tb/fhp_tb_pkg.sv tb/sennar_fhp_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $@

eco-sources: $(ECO_SRC)/rtl/files.f

.PHONY: eco-sources

# RELEASE 1.3 LAYOUT
# A metal-only change on the routed release 1.2 layout. The pins that leave their nets are found in the base
# database and cut from its wiring, and the router joins the spare gates on M2 to M4. The stage fails if any
# wire or via from V4 up differs from release 1.2.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_BASE := $(ROUTE_DIR)
ECO_LAYERS := M2-M4
ECO_HELD := V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
ECO_THREADS := 8
ECO_RUN = ROUTE_DIR=$(CURDIR)/$(ECO_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads $(ECO_THREADS) -exit

# The thread count is fixed, so that the stage repeats exactly whatever PNR_THREADS is. The change is drawn
# against the released layout and no other: the base's final.def must be release 1.2's.
ECO_BASE_SHA256 := cfd1c890f7c29350e66f1b5416b8fce15774821d44f8ba6bff77af20ed05161e
ECO_BASE_CHECK = echo "$(ECO_BASE_SHA256)  $(1)" | sha256sum --check --quiet

$(ECO_LAYOUT)/layout.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_RUN) $(ECO_LAYERS) $(ECO_HELD)'; sha256sum $(ECO_BASE)/final.odb $(ECO_BASE)/final.def \
	    eco/patch.tcl eco/cut_pins.tcl eco/prune_wires.py eco/route.tcl eco/masks.py eco/finish.tcl \
	    $(ECO_ROUTE_HOOK) $(ROUTE_COMMON); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/final.odb: SHELL := /bin/bash -o pipefail
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/layout.sum
	@$(call ECO_BASE_CHECK,$(ECO_BASE)/final.def) || { echo "$(ECO_BASE)/final.def is not the release 1.2 layout"; exit 1; }
	@echo "layout stage eco cut"
	@ECO_BASE_DB=$(CURDIR)/$(ECO_BASE)/final.odb ECO_PINS=$(CURDIR)/$(ECO_LAYOUT)/cut_pins.json \
	    $(ECO_RUN) eco/cut_pins.tcl > $(ECO_LAYOUT)/cut_pins.log 2>&1 || { tail -20 $(ECO_LAYOUT)/cut_pins.log; exit 1; }
	python3 eco/prune_wires.py $(ECO_BASE)/final.def $(ECO_LAYOUT)/cut_pins.json $(ECO_LAYOUT)/cut.def \
	    --held $(ECO_HELD) | tee $(ECO_LAYOUT)/cut.log
	@echo "layout stage eco route"
	@ECO_CUT_DEF=$(CURDIR)/$(ECO_LAYOUT)/cut.def ECO_LAYERS=$(ECO_LAYERS) \
	    $(ECO_RUN) eco/route.tcl > $(ECO_LAYOUT)/route.log 2>&1 || { tail -20 $(ECO_LAYOUT)/route.log; exit 1; }
	grep -h "Number of violations" $(ECO_LAYOUT)/route.log | tail -1
	python3 eco/masks.py $(ECO_BASE)/final.def $(ECO_LAYOUT)/route.def --held $(ECO_HELD) \
	    --summary $(ECO_LAYOUT)/masks.json | tee $(ECO_LAYOUT)/masks.log
	@echo "layout stage eco finish"
	@ECO_FINAL_DEF=$(CURDIR)/$(ECO_LAYOUT)/route.def \
	    $(ECO_RUN) eco/finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || { rm -f $@; tail -20 $(ECO_LAYOUT)/finish.log; exit 1; }
	grep -h "^Stage final\|^Antenna\|violations" $(ECO_LAYOUT)/finish.log

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/def_to_gds.py
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(ECO_LAYOUT)/final.def -rd output=$@ \
	    -rd lefs="$(PNR_LEFS)" -rd cells="$(ROUTE_GDS_FILES)" -r flow/def_to_gds.py > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_LAYOUT)/gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT)/gds.log

eco-layout: $(ECO_LAYOUT)/final.gds

.PHONY: eco-layout

# A copy of the base DEF with one coordinate changed must fail the base check.
eco-base-check-cases: $(ECO_BASE)/final.def
	@mkdir -p $(ECO_DIR)/cases
	@sed '0,/+ PLACED ( \([0-9]*\)/s//+ PLACED ( \11/' $< > $(ECO_DIR)/cases/base_moved.def
	@! cmp -s $< $(ECO_DIR)/cases/base_moved.def || { echo "base check case: the copy was not changed"; exit 1; }
	@if $(call ECO_BASE_CHECK,$(ECO_DIR)/cases/base_moved.def) > /dev/null 2>&1; then \
	    echo "base check with a cell moved: expected a failure"; exit 1; fi
	@rm $(ECO_DIR)/cases/base_moved.def
	@echo "base check: a base with a cell moved fails as it should"

# RELEASE 1.3 HAND-OFF
# The views of the ECO layout are built in a folder of their own and committed in views_eco/, because every
# view names the final DEF it was written from; views/ stays release 1.2's. The chip's constraint copies count
# from the reference registers of the ECO's own sign-off run.
ECO_HANDOFF := build/handoff_eco
ECO_VIEWS := views_eco
ECO_REFERENCE_REGISTERS := constraints/reference_registers_eco.tsv
ECO_SIGNOFF_CONFIG := signoff/sennar_fhp_eco.toml
ECO_SIGNOFF_OUT := build/signoff/sennar_fhp_eco
ECO_SIGNOFF_FLAGS ?=
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_LAYOUT=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_VIEWS) \
    REFERENCE_REGISTERS=$(ECO_REFERENCE_REGISTERS) REFERENCE_LAYOUT=$(ECO_LAYOUT)/final.def \
    HANDOFF_SDC_SIGNOFF=$(ECO_SIGNOFF_OUT)

eco-handoff: $(ECO_LAYOUT)/final.gds
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-views:
	@$(MAKE) --no-print-directory views $(ECO_HANDOFF_VARS)

# ECO_RUN_NAME names the sign-off run in the table's first line.
eco-reference-registers:
	@test -n "$(ECO_RUN_NAME)" || { echo "ECO_RUN_NAME must name the sign-off run"; exit 1; }
	@$(MAKE) --no-print-directory reference-registers $(ECO_HANDOFF_VARS) HANDOFF_SDC_RUN=$(ECO_RUN_NAME)

# RELEASE 1.3 SIGN-OFF
# The whole run of the ECO configuration on the ECO layout, with its views built first.
eco-signoff-run: eco-sources eco-synth eco-handoff
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) 2>&1 \
	    | tee $(ECO_SIGNOFF_OUT).log > /dev/null; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ECO_SIGNOFF_OUT).log | tail -1); \
	    echo "ECO verdict: $${verdict:-none}"; [[ "$$verdict" == "SIGNOFF PASS"* ]]

# The own checks on the ECO layout, its views and the sign-off run's parasitics and tables.
ECO_CHECK_RUN = ROUTE_DIR=$(CURDIR)/$(ECO_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_RUN)
ECO_SPEF_DIR := $(ECO_SIGNOFF_OUT)/parasitics
ECO_SIM_SOURCES := -f $(ECO_SRC)/rtl/files.f tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv \
    tb/models/fakeram_256x64.sv model/fhp_ref_pkg.sv $(ECO_SRC)/tb/fhp_tb_pkg.sv $(ECO_SRC)/tb/sennar_fhp_tb.sv
ECO_GLS_RTL := -f $(ECO_SRC)/rtl/files.f tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv \
    tb/models/fakeram_256x64.sv

eco-route-check: $(ECO_LAYOUT)/final.odb
	$(PNR_CHECK_TRACKS) $(ECO_LAYOUT)/final.def

eco-slvt-check: $(ECO_LAYOUT)/final.odb
	tclsh scripts/slvt_share.tcl $(ECO_LAYOUT)/final.def
	@if tclsh scripts/slvt_share.tcl $(ECO_LAYOUT)/final.def 0.1 > /dev/null; then \
	    echo "SLVT share at a 0.1% limit: expected a failure"; exit 1; fi

eco-clock-check: $(ECO_LAYOUT)/final.odb
	@CLOCK_DEF=$(CURDIR)/$(ECO_LAYOUT)/final.def CLOCK_SPEF_DIR=$(ECO_SPEF_DIR) \
	    $(ECO_CHECK_RUN) scripts/clock_tree_check.tcl 2>&1 | sed -n '/^Clock trees/,$$p' | tee $(ECO_LAYOUT)/clock_check.rst; \
	    exit $${PIPESTATUS[0]}

eco-lane-table: $(ECO_LAYOUT)/final.odb
	@LANE_DEF=$(CURDIR)/$(ECO_LAYOUT)/final.def LANE_SPEF_DIR=$(ECO_SPEF_DIR) \
	    $(ECO_CHECK_RUN) scripts/lane_table.tcl 2>&1 | sed -n '/^Lane hand-off/,$$p' | tee $(ECO_LAYOUT)/lane_table.rst; \
	    exit $${PIPESTATUS[0]}

eco-lane-cells-check: $(ECO_LAYOUT)/final.odb
	@$(MAKE) --no-print-directory lane-cells-check LANE_CELLS_DEF=$(ECO_LAYOUT)/final.def LANE_CELLS_DIR=$(ECO_LAYOUT)

eco-gls: $(ECO_LAYOUT)/final.odb $(ECO_SYN_NETLIST)
	@$(MAKE) --no-print-directory gls GLS_DIR=$(ECO_DIR)/gls GLS_PLACED_DEF=$(ECO_LAYOUT)/final.def \
	    GLS_SYNTH_NETLIST=$(ECO_SYN_NETLIST) GLS_RTL="$(ECO_GLS_RTL)"

eco-hold-classes:
	@$(MAKE) --no-print-directory hold-classes SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

eco-handoff-check:
	@$(MAKE) --no-print-directory handoff-check handoff-check-cases $(ECO_HANDOFF_VARS)

# The abstract keeps release 1.2's outline and every pin shape.
eco-lef-compare:
	@$(MAKE) --no-print-directory lef-compare $(ECO_HANDOFF_VARS) LEF_REFERENCE_COMMIT=a955e69 \
	    LEF_COMPARE_DIR=$(ECO_DIR)/lef_compare

eco-reference-check:
	@$(MAKE) --no-print-directory reference-check $(ECO_HANDOFF_VARS)

eco-handoff-sdc-check:
	@$(MAKE) --no-print-directory handoff-sdc-check $(ECO_HANDOFF_VARS)

eco-sim-periods: $(ECO_SRC)/rtl/files.f
	@$(MAKE) --no-print-directory sim-periods SIM_PERIODS="0.9412 0.87" SIM_DIR=$(ECO_DIR)/sim \
	    SIM_SOURCES="$(ECO_SIM_SOURCES)" SIM_DEPS="$(ECO_SRC)/rtl/files.f $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv)"

# The lane table again at a chip top through the ECO views alone, against the ECO layout's own table. It
# carries release 1.2's misses (transmit skew above the block's, lane 0's receive hold), so it stands apart
# from the checks that must pass.
eco-chip-lane-check: $(ECO_LAYOUT)/lane_table.rst
	@$(MAKE) --no-print-directory chip-lane-check CHIP_VIEW=$(ECO_HANDOFF)/sennar_fhp_func_%.lib \
	    CHIP_NETLIST=$(ECO_HANDOFF)/sennar_fhp.v CHIP_DIR=$(ECO_HANDOFF)/chip CHIP_TABLE=$(ECO_LAYOUT)/lane_table.rst

$(ECO_LAYOUT)/lane_table.rst:
	@$(MAKE) --no-print-directory eco-lane-table

eco-signoff-checks: period-check eco-base-check-cases eco-directed eco-directed-cases eco-route-check eco-slvt-check \
    eco-clock-check eco-lane-table eco-lane-cells-check eco-gls eco-hold-classes eco-handoff-check eco-lef-compare \
    eco-reference-check eco-handoff-sdc-check eco-sim-periods

# The ECO configuration's lock, design and bench on the patched copy, for every landing.
eco-check-bench: eco-sources
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# RELEASE 1.3 RELEASE RUN
# The release bars of the ECO configuration, with the views and the block timing that its view faults read.
ECO_RELEASE_OUT := build/signoff/release_eco

eco-release: route eco-sources eco-synth eco-handoff
	@$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_VARS)
	@mkdir -p $(dir $(ECO_RELEASE_OUT))
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(ECO_RELEASE_OUT) 2>&1 \
	    | tee $(ECO_RELEASE_OUT).log; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ECO_RELEASE_OUT).log | tail -1); \
	    echo "verdict: $${verdict:-none}"; [[ "$$verdict" == "SIGNOFF PASS"* ]]

.PHONY: eco-check-bench eco-chip-lane-check eco-release eco-base-check-cases eco-handoff eco-views \
    eco-reference-registers eco-signoff-run eco-route-check eco-slvt-check eco-clock-check eco-lane-table \
    eco-lane-cells-check eco-gls eco-hold-classes eco-handoff-check eco-lef-compare eco-reference-check \
    eco-handoff-sdc-check eco-sim-periods eco-signoff-checks
