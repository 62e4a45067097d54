# CHIP LANE CHECK
# The lane hand-off table timed again at a chip top that holds the block by its Liberty view alone, one corner
# a session, and held to the block's own table within CHIP_BOUND. CHIP_VIEW names the view of each corner,
# with % for the corner.
CHIP_VIEW ?= build/handoff/sennar_fhp_func_%.lib
CHIP_NETLIST ?= build/handoff/sennar_fhp.v
CHIP_TABLE ?= runs/lane_table.rst
CHIP_DIR ?= build/handoff/chip
CHIP_CORNERS := SS FF
CHIP_BOUND := 2.0

CHIP_TOP := $(CHIP_DIR)/chip_top.v
CHIP_LANES := $(foreach corner,$(CHIP_CORNERS),$(CHIP_DIR)/lanes_$(corner).tsv)
CHIP_RUN = RESULTS_DIR=$(abspath $(CHIP_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) CHIP_TOP=$(CHIP_TOP) \
    $(PNR) -threads $(PNR_THREADS) -exit scripts/chip_lane_check.tcl
CHIP_COMPARE = python3 scripts/chip_lane_check.py --bound $(CHIP_BOUND)

$(CHIP_TOP): $(CHIP_NETLIST) scripts/chip_top.py
	@mkdir -p $(@D)
	python3 scripts/chip_top.py $< -o $@

$(CHIP_LANES): $(CHIP_DIR)/lanes_%.tsv: $(CHIP_VIEW) $(CHIP_TOP) scripts/chip_lane_check.tcl
	CHIP_CORNER=$* CHIP_VIEW=$< CHIP_OUTPUT=$@ $(CHIP_RUN) > $(CHIP_DIR)/lanes_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(CHIP_DIR)/lanes_$*.log; exit 1; }

chip-lane-check: $(CHIP_LANES) scripts/chip_lane_check.py
	@$(CHIP_COMPARE) $(CHIP_LANES) --reference $(CHIP_TABLE) --own-table $(CHIP_DIR)/lane_table.rst \
	    | tee $(CHIP_DIR)/chip_lane_check.txt; exit $${PIPESTATUS[0]}

# DAMAGED VIEWS
# Two damaged SS views: every setup_rising table of lane 1 raised by 3 ps, and the rising edge of tx_fclk2 made
# 3 ps earlier. Each is compared with the block's table and with the chip's own table of the clean views, and
# must fail both. The clean views must pass both, and a session file without lane 2 must fail. The own table
# tells a damage apart from a difference that the clean views already have.
CHIP_CASES := $(CHIP_DIR)/cases
CHIP_DAMAGED := rx_raised tx_moved
chip_shift_rx_raised := --pins 'rx_d1[*]' rx_frm1 --timing-type setup_rising --tables rise_constraint fall_constraint --ps 3
chip_shift_tx_moved := --pins tx_fclk2 --timing-type rising_edge --tables cell_rise --ps -3

$(CHIP_CASES)/%.lib: $(subst %,SS,$(CHIP_VIEW)) scripts/shift_view_arcs.py
	@mkdir -p $(@D)
	python3 scripts/shift_view_arcs.py $< $@ $(chip_shift_$*)

$(CHIP_CASES)/lanes_%.tsv: $(CHIP_CASES)/%.lib $(CHIP_TOP) scripts/chip_lane_check.tcl
	CHIP_CORNER=SS CHIP_VIEW=$< CHIP_OUTPUT=$@ $(CHIP_RUN) > $(CHIP_CASES)/lanes_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(CHIP_CASES)/lanes_$*.log; exit 1; }

chip-lane-check-cases: $(CHIP_LANES) $(foreach name,$(CHIP_DAMAGED),$(CHIP_CASES)/lanes_$(name).tsv) \
        scripts/chip_lane_check.py
	@mkdir -p $(CHIP_CASES)
	@ss=$(CHIP_DIR)/lanes_SS.tsv; ff=$(CHIP_DIR)/lanes_FF.tsv; own=$(CHIP_CASES)/own_table.rst; \
	$(CHIP_COMPARE) $$ss $$ff --own-table $$own > $(CHIP_CASES)/own_table.log || { cat $(CHIP_CASES)/own_table.log; exit 1; }; \
	awk -F '\t' '$$1 != 2' $$ss > $(CHIP_CASES)/lanes_no_lane2.tsv; \
	failed=0; \
	verdict() { \
	    if "$$@" > $(CHIP_CASES)/$$name.log 2>&1; then echo pass; \
	    elif tail -1 $(CHIP_CASES)/$$name.log | grep -q '^FAIL: '; then echo fail; else echo broken; fi; \
	}; \
	expect() { \
	    result=$$(verdict "$${@:2}"); \
	    echo "$$name: $$result, expected $$1: $$(tail -1 $(CHIP_CASES)/$$name.log)"; \
	    [ "$$result" = "$$1" ] || failed=1; \
	}; \
	for table in block own; do \
	    reference=$(CHIP_TABLE); [ $$table = own ] && reference=$$own; \
	    name=clean_$$table; expect pass $(CHIP_COMPARE) $$ss $$ff --reference $$reference; \
	    for damage in $(CHIP_DAMAGED); do \
	        name=$${damage}_$$table; expect fail $(CHIP_COMPARE) $(CHIP_CASES)/lanes_$$damage.tsv $$ff --reference $$reference; \
	    done; \
	done; \
	name=no_lane2_own; expect fail $(CHIP_COMPARE) $(CHIP_CASES)/lanes_no_lane2.tsv $$ff --reference $$own; \
	[ $$failed -eq 0 ] && echo "chip lane check: the clean views pass against both tables and every damaged case fails"

.PHONY: chip-lane-check chip-lane-check-cases
