# HAND-OFF VIEWS
# The chip's views of the routed block, made from the layout in build/route as it stands. make route builds
# that layout and these rules never do: a view is made again when the layout or its own script changes.
HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT ?= $(ROUTE_DIR)
HANDOFF_COPY := $(HANDOFF_DIR)/layout
HANDOFF_NAME := $(HANDOFF_DIR)/sennar_fhp
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_ENV = RESULTS_DIR=$(CURDIR)/$(HANDOFF_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
    HANDOFF_LAYOUT=$(CURDIR)/$(HANDOFF_COPY) PLATFORM_DIR=$(PLATFORM_DIR)
HANDOFF_RUN = $(HANDOFF_ENV) $(PNR) -threads $(PNR_THREADS) -exit

# Timing views by mode and corner. The rules' model serves every corner, so the typical views read the slow
# corner's parasitics.
HANDOFF_TIMING := func_SS func_TT func_FF shift_SS shift_FF
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_spef = $(HANDOFF_NAME)_$(if $(filter FF,$(call handoff_corner,$(1))),FF,SS).spef
HANDOFF_SDC := constraints/sennar_fhp_views.sdc constraints/sennar_fhp_shift_views.sdc \
    constraints/sennar_fhp_func.sdc constraints/sennar_fhp_shift.sdc constraints/sennar_fhp_clocks.sdc \
    constraints/sennar_fhp_ports.sdc
HANDOFF_MARK = written by make handoff from the routed layout whose final.def has sha256 \
    $$(cut -c1-64 $(HANDOFF_COPY)/final.def.sum)

HANDOFF_FILES := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_SS.spef \
    $(HANDOFF_NAME)_FF.spef $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_NAME)_$(view).lib)
HANDOFF_VIEWS := $(HANDOFF_FILES)

handoff: $(HANDOFF_VIEWS) handoff-sdc
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES)) constraints

# The views of a release are committed in views/, each marked with the layout it was written from. Sign-off
# compares them with the ones built here.
VIEWS_DIR := views

views: $(HANDOFF_NAME).lef $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_NAME)_$(view).lib) handoff-sdc
	@mkdir -p $(VIEWS_DIR)/constraints
	cp $(filter %.lef %.lib,$^) $(VIEWS_DIR)/
	cp $(HANDOFF_SDC_COPIES) $(VIEWS_DIR)/constraints/

# The layout is copied before any view is made, so that a route run which starts meanwhile cannot mix two
# layouts in the views. A GDS older than the database means that a route run is under way.
$(HANDOFF_COPY)/layout.sum: FORCE
	@for file in final.odb final.def final.gds; do \
	    test -f $(HANDOFF_LAYOUT)/$$file || { echo "no $$file in $(HANDOFF_LAYOUT): make route first"; exit 1; }; \
	done
	@test $(HANDOFF_LAYOUT)/final.gds -nt $(HANDOFF_LAYOUT)/final.odb \
	    || { echo "$(HANDOFF_LAYOUT) is being routed: its GDS is older than its database"; exit 1; }
	@rm -rf $(HANDOFF_COPY).new && mkdir -p $(HANDOFF_COPY).new
	@cp $(addprefix $(HANDOFF_LAYOUT)/,final.odb final.def final.gds) $(HANDOFF_COPY).new/
	@test $(HANDOFF_LAYOUT)/final.gds -nt $(HANDOFF_LAYOUT)/final.odb \
	    || { rm -rf $(HANDOFF_COPY).new; echo "$(HANDOFF_LAYOUT) changed while it was copied"; exit 1; }
	@cd $(HANDOFF_COPY).new && sha256sum final.odb final.def final.gds > layout.sum && grep final.def layout.sum > final.def.sum
	@if cmp -s $(HANDOFF_COPY).new/layout.sum $@; then rm -rf $(HANDOFF_COPY).new; \
	else rm -rf $(HANDOFF_COPY) && mv $(HANDOFF_COPY).new $(HANDOFF_COPY); fi

# LAYOUT
$(HANDOFF_NAME).gds: $(HANDOFF_COPY)/layout.sum
	cp $(HANDOFF_COPY)/final.gds $@

$(HANDOFF_DIR)/abstract_whole.lef $(HANDOFF_NAME).v &: $(HANDOFF_COPY)/layout.sum flow/handoff_layout.tcl
	$(HANDOFF_RUN) flow/handoff_layout.tcl > $(HANDOFF_DIR)/layout.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/abstract_whole.lef; tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }

$(HANDOFF_NAME).lef: $(HANDOFF_DIR)/abstract_whole.lef scripts/abstract_channels.py flow/settings.tcl
	python3 scripts/abstract_channels.py $< $@ --def $(HANDOFF_COPY)/final.def --tech-lef $(HANDOFF_TECH_LEF) \
	    --settings flow/settings.tcl --pins-only M9 --mark "$(HANDOFF_MARK)"

# PARASITICS
# Sign-off extracts in OpenROAD with the platform's rules, and the router's own extraction differs from it,
# so the hand-off parasitics come from OpenROAD too.
$(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef &: $(HANDOFF_COPY)/layout.sum flow/handoff_extract.tcl
	$(HANDOFF_ENV) openroad -threads $(PNR_THREADS) -exit -no_init flow/handoff_extract.tcl \
	    > $(HANDOFF_DIR)/extract.log 2>&1 || { rm -f $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef; tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }

# TIMING
# The view writer takes every input as an ideal ramp on a lumped load, while a chip drives the pin's wire and
# reads the view at the slew that its driver gives on the pin's capacitance. The data pins' tables are
# therefore written again from the block's own timing with sign-off's port driver, under 0 to 80 fF of chip
# wire, counted from the driver's input and indexed by the slew that the chip session finds at the pin.
HANDOFF_RAW := $(HANDOFF_DIR)/raw
HANDOFF_CHIP_TOP := $(HANDOFF_DIR)/chip_top.v
ARCS_RUN = ARCS_TIMER_SETTINGS=$(PNR_TIMER_SETTINGS) $(HANDOFF_RUN) scripts/port_arcs.tcl

$(HANDOFF_CHIP_TOP): $(HANDOFF_NAME).v scripts/chip_top.py
	python3 scripts/chip_top.py $< -o $@

$(HANDOFF_RAW)/sennar_fhp_%.lib: $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef flow/handoff_views.tcl $(HANDOFF_SDC)
	@mkdir -p $(@D)
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_VIEW=$(CURDIR)/$@ \
	    HANDOFF_SPEF=$(CURDIR)/$(call handoff_spef,$*) $(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_RAW)/views_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_RAW)/views_$*.log; exit 1; }

$(HANDOFF_RAW)/ports_%.tsv: $(HANDOFF_RAW)/sennar_fhp_%.lib scripts/liberty_tables.py scripts/liberty.py
	python3 scripts/liberty_tables.py ports $< -o $@

$(HANDOFF_RAW)/chip_%.tsv: $(HANDOFF_RAW)/sennar_fhp_%.lib $(HANDOFF_RAW)/ports_%.tsv $(HANDOFF_CHIP_TOP) \
        scripts/port_arcs.tcl scripts/view_arcs.sdc
	ARCS_SESSION=chip ARCS_SWEEP=tables ARCS_MODE=$(call handoff_mode,$*) ARCS_CORNER=$(call handoff_corner,$*) \
	    ARCS_PORTS=$(CURDIR)/$(HANDOFF_RAW)/ports_$*.tsv ARCS_VIEW=$(CURDIR)/$< ARCS_NETLIST=$(CURDIR)/$(HANDOFF_CHIP_TOP) \
	    ARCS_OUTPUT=$(CURDIR)/$@ $(ARCS_RUN) > $(HANDOFF_RAW)/chip_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_RAW)/chip_$*.log; exit 1; }

$(HANDOFF_RAW)/block_%.tsv: $(HANDOFF_RAW)/ports_%.tsv $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef \
        scripts/port_arcs.tcl scripts/view_arcs.sdc
	ARCS_SESSION=block ARCS_SWEEP=tables ARCS_MODE=$(call handoff_mode,$*) ARCS_CORNER=$(call handoff_corner,$*) \
	    ARCS_PORTS=$(CURDIR)/$< ARCS_SPEF=$(CURDIR)/$(call handoff_spef,$*) \
	    ARCS_OUTPUT=$(CURDIR)/$@ $(ARCS_RUN) > $(HANDOFF_RAW)/block_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_RAW)/block_$*.log; exit 1; }

$(HANDOFF_NAME)_%.lib: $(HANDOFF_RAW)/sennar_fhp_%.lib $(HANDOFF_RAW)/block_%.tsv $(HANDOFF_RAW)/chip_%.tsv \
        scripts/liberty_tables.py scripts/liberty.py
	python3 scripts/liberty_tables.py merge $< --block $(HANDOFF_RAW)/block_$*.tsv --chip $(HANDOFF_RAW)/chip_$*.tsv \
	    --mark "$(HANDOFF_MARK)" -o $@

# CHECKS
# The Liberty check times every port of each view in a chip session and in a block session of its own, with
# sign-off's port driver and load, and compares them arc by arc.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_LEF = python3 scripts/check_lef_view.py --def $(HANDOFF_COPY)/final.def \
    --tech-lef $(HANDOFF_TECH_LEF) --settings flow/settings.tcl

$(HANDOFF_CHECK_DIR)/block_%.tsv: $(HANDOFF_RAW)/ports_%.tsv $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef \
        scripts/port_arcs.tcl scripts/view_arcs.sdc
	@mkdir -p $(@D)
	ARCS_SESSION=block ARCS_SWEEP=check ARCS_MODE=$(call handoff_mode,$*) ARCS_CORNER=$(call handoff_corner,$*) \
	    ARCS_PORTS=$(CURDIR)/$< ARCS_SPEF=$(CURDIR)/$(call handoff_spef,$*) \
	    ARCS_OUTPUT=$(CURDIR)/$@ $(ARCS_RUN) > $(HANDOFF_CHECK_DIR)/block_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_CHECK_DIR)/block_$*.log; exit 1; }

# The block session again in sign-off's timer, on the DEF, to show that the router's timer with its settings
# times every arc as sign-off does.
$(HANDOFF_CHECK_DIR)/signoff_timer_%.tsv: $(HANDOFF_RAW)/ports_%.tsv $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef \
        scripts/port_arcs.tcl scripts/view_arcs.sdc
	@mkdir -p $(@D)
	ARCS_SESSION=block ARCS_SWEEP=check ARCS_MODE=$(call handoff_mode,$*) ARCS_CORNER=$(call handoff_corner,$*) \
	    ARCS_PORTS=$(CURDIR)/$< ARCS_SPEF=$(CURDIR)/$(call handoff_spef,$*) ARCS_DEF=$(CURDIR)/$(HANDOFF_COPY)/final.def \
	    ARCS_OUTPUT=$(CURDIR)/$@ $(HANDOFF_ENV) openroad -threads $(PNR_THREADS) -exit -no_init scripts/port_arcs.tcl \
	    > $(HANDOFF_CHECK_DIR)/signoff_timer_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_CHECK_DIR)/signoff_timer_$*.log; exit 1; }

# The chip session of a check always runs, so that a view changed in place is judged again.
handoff_chip_arcs = ARCS_SESSION=chip ARCS_SWEEP=check ARCS_MODE=$(call handoff_mode,$(1)) \
    ARCS_CORNER=$(call handoff_corner,$(1)) ARCS_PORTS=$(CURDIR)/$(HANDOFF_RAW)/ports_$(1).tsv ARCS_VIEW=$(CURDIR)/$(2) \
    ARCS_NETLIST=$(CURDIR)/$(HANDOFF_CHIP_TOP) ARCS_OUTPUT=$(CURDIR)/$(3) $(ARCS_RUN) > $(3:.tsv=.log) 2>&1
handoff_liberty_check = ( $(call handoff_chip_arcs,$(1),$(2),$(3)) || { tail -5 $(3:.tsv=.log); echo "FAIL: no chip timing of $(2)"; false; } ) \
    && python3 scripts/check_liberty_view.py $(3) $(HANDOFF_CHECK_DIR)/block_$(1).tsv --view $(2) $(4)

# Sign-off's timer reads the DEF in about nine minutes, so it times the functional views at SS and FF only.
HANDOFF_TIMER_VIEWS := func_SS func_FF

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_CHIP_TOP) $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_CHECK_DIR)/block_$(view).tsv) \
        $(foreach view,$(HANDOFF_TIMER_VIEWS),$(HANDOFF_CHECK_DIR)/signoff_timer_$(view).tsv)
	$(HANDOFF_CHECK_LEF) $(HANDOFF_NAME).lef
	@failed=0; \
	$(foreach view,$(HANDOFF_TIMER_VIEWS),echo "== $(view), the block in the router's timer against sign-off's"; \
	    ( python3 scripts/check_liberty_view.py $(HANDOFF_CHECK_DIR)/block_$(view).tsv \
	        $(HANDOFF_CHECK_DIR)/signoff_timer_$(view).tsv > $(HANDOFF_CHECK_DIR)/signoff_timer_$(view).txt; \
	      status=$$?; tail -1 $(HANDOFF_CHECK_DIR)/signoff_timer_$(view).txt; exit $$status ) || failed=1;) \
	$(foreach view,$(HANDOFF_TIMING),echo "== $(view)"; \
	    ( $(call handoff_liberty_check,$(view),$(HANDOFF_NAME)_$(view).lib,$(HANDOFF_CHECK_DIR)/chip_$(view).tsv,--table $(HANDOFF_CHECK_DIR)/liberty_$(view).rst) ) \
	    || failed=1;) \
	exit $$failed

# CHECKS ON BUILT VIEWS
# The same checks on the views as they stand, with nothing made first, for the damaged views of the release
# run and of the cases below.
HANDOFF_CHECK_VIEW ?= func_SS

handoff-check-lef:
	$(HANDOFF_CHECK_LEF) $(HANDOFF_NAME).lef

handoff-check-liberty:
	$(call handoff_liberty_check,$(HANDOFF_CHECK_VIEW),$(HANDOFF_NAME)_$(HANDOFF_CHECK_VIEW).lib,$(HANDOFF_CHECK_DIR)/chip_$(HANDOFF_CHECK_VIEW).tsv,)

# DAMAGED VIEWS
# Each check on damaged views (scripts/view_faults.sh), which must fail with the check's own verdict line:
# the abstract before its reserved tracks were cut out, the first pin moved by one M4 track, the supply pins
# on M8 and the M7 obstruction left out; the fast view read as the slow one, the writer's view, one setup
# table of rx_frm0 raised by 3 ps, one slew index of dl_axis_tdata[0] moved one point along, the latest
# clock tree path of core_clk 3 ps longer and the early arc from core_rst_n to ul_axis_tvalid 3 ps later.
HANDOFF_CASES := $(HANDOFF_CHECK_DIR)/cases

handoff-check-cases: $(HANDOFF_VIEWS) $(HANDOFF_CHIP_TOP) $(HANDOFF_CHECK_DIR)/block_func_SS.tsv
	@mkdir -p $(HANDOFF_CASES)
	@for name in pin_moved supply_m8 no_m7; do \
	    scripts/view_faults.sh $$name $(HANDOFF_NAME).lef $(HANDOFF_CASES)/$$name.lef || exit 1; \
	done
	@for name in arc_raised index_shifted tree_raised through_raised; do \
	    scripts/view_faults.sh $$name $(HANDOFF_NAME)_func_SS.lib $(HANDOFF_CASES)/$$name.lib || exit 1; \
	done
	@failed=0; \
	verdict() { \
	    if "$$@" > $(HANDOFF_CASES)/$$name.log 2>&1; then echo pass; \
	    elif grep -q '^FAIL' $(HANDOFF_CASES)/$$name.log; then echo fail; else echo broken; fi; \
	}; \
	expect() { \
	    result=$$(verdict "$${@:2}"); \
	    echo "$$name: $$result: $$(grep -m1 -E '^(PASS|FAIL)' $(HANDOFF_CASES)/$$name.log)"; \
	    [ "$$result" = "$$1" ] || { echo "$$name: $$result, expected $$1"; failed=1; }; \
	}; \
	liberty() { $(call handoff_liberty_check,func_SS,$$1,$(HANDOFF_CASES)/$$name.tsv,); }; \
	name=lef_clean; expect pass $(HANDOFF_CHECK_LEF) $(HANDOFF_NAME).lef; \
	name=lef_whole; expect fail $(HANDOFF_CHECK_LEF) $(HANDOFF_DIR)/abstract_whole.lef; \
	for name in pin_moved supply_m8 no_m7; do expect fail $(HANDOFF_CHECK_LEF) $(HANDOFF_CASES)/$$name.lef; done; \
	name=lib_clean; expect pass liberty $(HANDOFF_NAME)_func_SS.lib; \
	name=lib_fast; expect fail liberty $(HANDOFF_NAME)_func_FF.lib; \
	name=lib_writer; expect fail liberty $(HANDOFF_RAW)/sennar_fhp_func_SS.lib; \
	for name in arc_raised index_shifted tree_raised through_raised; do expect fail liberty $(HANDOFF_CASES)/$$name.lib; done; \
	[ $$failed -eq 0 ] && echo "hand-off checks: both clean views pass and 10 damaged views fail"

.PHONY: views handoff handoff-check handoff-check-cases handoff-check-lef handoff-check-liberty

# OUTLINE AND PINS AGAINST RELEASE 1.1.1
# The built abstract must keep the outline and every pin shape of the release 1.1.1 abstract; a copy with one
# pin moved must fail.
LEF_REFERENCE_COMMIT ?= 551bb2e
LEF_COMPARE_DIR := build/lef_compare

lef-compare: $(HANDOFF_NAME).lef
	@mkdir -p $(LEF_COMPARE_DIR)
	git show $(LEF_REFERENCE_COMMIT):views/sennar_fhp.lef > $(LEF_COMPARE_DIR)/reference.lef
	python3 scripts/lef_compare.py $(LEF_COMPARE_DIR)/reference.lef $(HANDOFF_NAME).lef
	@scripts/view_faults.sh pin_moved $(HANDOFF_NAME).lef $(LEF_COMPARE_DIR)/pin_moved.lef
	@if python3 scripts/lef_compare.py $(LEF_COMPARE_DIR)/reference.lef $(LEF_COMPARE_DIR)/pin_moved.lef > /dev/null; then \
	    echo "abstract with a pin moved: expected a failure"; exit 1; fi
	@echo "LEF comparison: the abstract with a pin moved fails as it should"

.PHONY: lef-compare
