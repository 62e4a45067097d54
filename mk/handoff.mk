# HAND-OFF VIEWS
# The chip's views of the routed block, made from the layout in build/route as it stands. make route builds
# that layout and these rules never do: a view is made again when the layout or its own script changes.
HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT ?= $(ROUTE_DIR)
HANDOFF_COPY := $(HANDOFF_DIR)/layout
HANDOFF_CORNERS := SS TT FF
HANDOFF_NAME := $(HANDOFF_DIR)/sennar_fhp
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_ENV = RESULTS_DIR=$(CURDIR)/$(HANDOFF_DIR) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
    HANDOFF_LAYOUT=$(CURDIR)/$(HANDOFF_COPY) PLATFORM_DIR=$(PLATFORM_DIR)
HANDOFF_RUN = $(HANDOFF_ENV) $(PNR) -threads $(PNR_THREADS) -exit
HANDOFF_SDC := constraints/sennar_fhp_views.sdc constraints/sennar_fhp_func.sdc \
    constraints/sennar_fhp_clocks.sdc constraints/sennar_fhp_ports.sdc

# The rules' model serves every corner, so the typical views read the slow corner's file.
handoff_spef_SS := SS
handoff_spef_TT := SS
handoff_spef_FF := FF

HANDOFF_FILES := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v \
    $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_FILES) $(HANDOFF_DIR)/constraints/sennar_fhp_func.sdc

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES)) constraints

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
	@cd $(HANDOFF_COPY).new && sha256sum final.odb final.def final.gds > layout.sum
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
	    --settings flow/settings.tcl --pins-only M9

# PARASITICS
# Sign-off extracts in OpenROAD with the platform's rules, and the router's own extraction differs from it,
# so the hand-off parasitics come from OpenROAD too.
$(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef &: $(HANDOFF_COPY)/layout.sum flow/handoff_extract.tcl
	$(HANDOFF_ENV) openroad -threads $(PNR_THREADS) -exit -no_init flow/handoff_extract.tcl \
	    > $(HANDOFF_DIR)/extract.log 2>&1 || { rm -f $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef; tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }

# TIMING
$(HANDOFF_NAME)_%.lib $(HANDOFF_DIR)/clock_arrival_%.txt: $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef \
        flow/handoff_views.tcl $(HANDOFF_SDC)
	HANDOFF_CORNER=$* HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_NAME)_$(handoff_spef_$*).spef \
	    $(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	    || { rm -f $(HANDOFF_NAME)_$*.lib; tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }

# CONSTRAINTS
$(HANDOFF_DIR)/constraints/sennar_fhp_func.sdc: $(HANDOFF_DIR)/clock_arrival_SS.txt scripts/handoff_sdc.py \
        constraints/sennar_fhp_func.sdc constraints/sennar_fhp_shift.sdc constraints/sennar_fhp_clocks.sdc \
        constraints/sennar_fhp_ports.sdc
	python3 scripts/handoff_sdc.py --arrivals $< --corner SS $(@D)

# CHECKS
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_LEF = python3 scripts/check_lef_view.py --def $(HANDOFF_COPY)/final.def \
    --tech-lef $(HANDOFF_TECH_LEF) --settings flow/settings.tcl

$(HANDOFF_CHECK_DIR)/arcs_%.tsv: $(HANDOFF_NAME)_SS.spef $(HANDOFF_NAME)_FF.spef scripts/view_arcs.tcl $(HANDOFF_SDC)
	@mkdir -p $(@D)
	ARCS_CORNER=$* ARCS_SPEF=$(CURDIR)/$(HANDOFF_NAME)_$(handoff_spef_$*).spef ARCS_OUTPUT=$(CURDIR)/$@ \
	    $(HANDOFF_RUN) scripts/view_arcs.tcl > $(HANDOFF_CHECK_DIR)/arcs_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_CHECK_DIR)/arcs_$*.log; exit 1; }

handoff-check: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/arcs_$(corner).tsv)
	$(HANDOFF_CHECK_LEF) $(HANDOFF_NAME).lef
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/check_liberty_view.py $(HANDOFF_NAME)_$$corner.lib $(HANDOFF_CHECK_DIR)/arcs_$$corner.tsv \
	        --table $(HANDOFF_CHECK_DIR)/liberty_$$corner.rst || failed=1; \
	done; \
	exit $$failed

# Each check on damaged views: the abstract before its reserved tracks were cut out, the first pin moved by
# one M4 track, the supply pins on M8 and the M7 obstruction left out; the fast view read as the slow one,
# and one setup table of rx_frm0 raised by 3 ps.
HANDOFF_CASES := $(HANDOFF_CHECK_DIR)/cases

handoff-check-cases: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_DIR)/arcs_SS.tsv
	@mkdir -p $(HANDOFF_CASES)
	@perl -0pe 's/(PIN \S+.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/$$1 . "$$2 " . ($$3 + 0.048) . " $$4 " . ($$5 + 0.048)/se' \
	    $(HANDOFF_NAME).lef > $(HANDOFF_CASES)/pin_moved.lef
	@! cmp -s $(HANDOFF_NAME).lef $(HANDOFF_CASES)/pin_moved.lef
	@sed -e '/^  PIN VDD/,/^  END VSS/s/LAYER M9 ;/LAYER M8 ;/' $(HANDOFF_NAME).lef > $(HANDOFF_CASES)/supply_m8.lef
	@! cmp -s $(HANDOFF_NAME).lef $(HANDOFF_CASES)/supply_m8.lef
	@awk '/^    LAYER/ {skip = ($$2 == "M7")} !skip' $(HANDOFF_NAME).lef > $(HANDOFF_CASES)/no_m7.lef
	@! cmp -s $(HANDOFF_NAME).lef $(HANDOFF_CASES)/no_m7.lef
	@perl -0pe 's/(pin\("rx_frm0"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{)(.*?\})/my ($$head, $$table) = ($$1, $$2); $$table =~ s{-?\d+(?:\.\d+)?}{$$& + 3}ge; $$head . $$table/se' \
	    $(HANDOFF_NAME)_SS.lib > $(HANDOFF_CASES)/arc_raised.lib
	@! cmp -s $(HANDOFF_NAME)_SS.lib $(HANDOFF_CASES)/arc_raised.lib
	@failed=0; \
	verdict() { \
	    if "$$@" > $(HANDOFF_CASES)/$$name.log 2>&1; then echo pass; \
	    elif grep -q '^FAIL' $(HANDOFF_CASES)/$$name.log; then echo fail; else echo broken; fi; \
	}; \
	expect() { \
	    result=$$(verdict "$${@:2}"); \
	    [ "$$result" = "$$1" ] || { echo "$$name: $$result, expected $$1"; failed=1; }; \
	}; \
	name=lef_clean; expect pass $(HANDOFF_CHECK_LEF) $(HANDOFF_NAME).lef; \
	name=lef_whole; expect fail $(HANDOFF_CHECK_LEF) $(HANDOFF_DIR)/abstract_whole.lef; \
	for name in pin_moved supply_m8 no_m7; do expect fail $(HANDOFF_CHECK_LEF) $(HANDOFF_CASES)/$$name.lef; done; \
	name=lib_clean; expect pass python3 scripts/check_liberty_view.py $(HANDOFF_NAME)_SS.lib $(HANDOFF_CHECK_DIR)/arcs_SS.tsv; \
	name=lib_fast; expect fail python3 scripts/check_liberty_view.py $(HANDOFF_NAME)_FF.lib $(HANDOFF_CHECK_DIR)/arcs_SS.tsv; \
	name=arc_raised; expect fail python3 scripts/check_liberty_view.py $(HANDOFF_CASES)/arc_raised.lib \
	    $(HANDOFF_CHECK_DIR)/arcs_SS.tsv; \
	[ $$failed -eq 0 ] && echo "hand-off checks: both views pass and 6 damaged views fail"

.PHONY: handoff handoff-check handoff-check-cases
