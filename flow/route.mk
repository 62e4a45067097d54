# CLOCK TREE, ROUTING AND FINISH
# The stages after placement start from the placed database and write theirs to build/route. A stage is run
# again when its script, the shared settings, the constraints or the database it starts from change.
ROUTE_DIR := build/route
ROUTE_PLACED ?= $(PNR_DIR)/detail_place.odb
ROUTE_RUN = $(PNR) -threads $(PNR_THREADS) -exit
ROUTE_COMMON := flow/settings.tcl flow/corners.tcl $(filter-out %_views.sdc,$(wildcard constraints/*.sdc))
ROUTE_GDS_FILES := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds \
    asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
KLAYOUT ?= klayout

define route_stage
	@mkdir -p $(ROUTE_DIR)
	@echo "layout stage $(1)"
	@ROUTE_DIR=$(CURDIR)/$(ROUTE_DIR) PLACED_DB=$(CURDIR)/$(ROUTE_PLACED) PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	    $(ROUTE_RUN) flow/$(1).tcl > $(ROUTE_DIR)/$(1).log 2>&1 || { rm -f $@; tail -20 $(ROUTE_DIR)/$(1).log; exit 1; }
endef

route_inputs_cts := flow/cts.tcl $(ROUTE_PLACED)
route_inputs_spares := flow/spares.tcl $(ROUTE_DIR)/cts.odb
route_inputs_global_route := flow/global_route.tcl $(ROUTE_DIR)/spares.odb
route_inputs_route := flow/route.tcl $(ROUTE_DIR)/global_route.odb
route_inputs_eco := flow/eco.tcl $(ROUTE_DIR)/route.odb
route_inputs_finish := flow/finish.tcl $(ROUTE_DIR)/eco.odb

# A stage is run again when the checksum of its inputs changes, not their dates.
$(ROUTE_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ROUTE_RUN)'; sha256sum $(ROUTE_COMMON) $(route_inputs_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/cts.sum
	$(call route_stage,cts)

$(ROUTE_DIR)/spares.odb: $(ROUTE_DIR)/spares.sum
	$(call route_stage,spares)

$(ROUTE_DIR)/global_route.odb: $(ROUTE_DIR)/global_route.sum
	$(call route_stage,global_route)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.sum
	$(call route_stage,route)

$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sum
	$(call route_stage,eco)

$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/finish.sum
	$(call route_stage,finish)

$(ROUTE_DIR)/cts.sum: $(ROUTE_PLACED)
$(ROUTE_DIR)/spares.sum: $(ROUTE_DIR)/cts.odb
$(ROUTE_DIR)/global_route.sum: $(ROUTE_DIR)/spares.odb
$(ROUTE_DIR)/route.sum: $(ROUTE_DIR)/global_route.odb
$(ROUTE_DIR)/eco.sum: $(ROUTE_DIR)/route.odb
$(ROUTE_DIR)/finish.sum: $(ROUTE_DIR)/eco.odb

# The SRAMs have no layout in the kit and stay as their LEF abstracts.
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.odb flow/def_to_gds.py
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(ROUTE_DIR)/final.def -rd output=$@ \
	    -rd lefs="$(PNR_LEFS)" -rd cells="$(ROUTE_GDS_FILES)" -r flow/def_to_gds.py > $(ROUTE_DIR)/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(ROUTE_DIR)/gds.log; exit 1; }
	tail -1 $(ROUTE_DIR)/gds.log

route: $(ROUTE_DIR)/final.gds

# CHECKS
# Both read the final layout with the sign-off run's parasitics where they are given (ROUTE_SPEF_DIR, holding
# SS.spef and FF.spef), else they extract it.
ROUTE_SPEF_DIR ?=
ROUTE_CHECK = ROUTE_DIR=$(CURDIR)/$(ROUTE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_RUN)

clock-check: $(ROUTE_DIR)/final.odb
	@CLOCK_DEF=$(CURDIR)/$(ROUTE_DIR)/final.def CLOCK_SPEF_DIR=$(ROUTE_SPEF_DIR) \
	    $(ROUTE_CHECK) scripts/clock_tree_check.tcl 2>&1 | sed -n '/^Clock trees/,$$p' | tee $(ROUTE_DIR)/clock_check.rst; \
	    exit $${PIPESTATUS[0]}

lane-table: $(ROUTE_DIR)/final.odb
	@LANE_DEF=$(CURDIR)/$(ROUTE_DIR)/final.def LANE_SPEF_DIR=$(ROUTE_SPEF_DIR) \
	    $(ROUTE_CHECK) scripts/lane_table.tcl 2>&1 | sed -n '/^Lane hand-off/,$$p' | tee $(ROUTE_DIR)/lane_table.rst; \
	    exit $${PIPESTATUS[0]}

# The clock check on the placed design, which has no tree, and with a skew limit of 1 ps must fail.
route-check-cases: $(ROUTE_DIR)/final.odb
	@failed=0; \
	if CLOCK_DEF=$(CURDIR)/$(PNR_DIR)/detail_place.def CLOCK_SPEF_DIR=placement \
	    $(ROUTE_CHECK) scripts/clock_tree_check.tcl > $(ROUTE_DIR)/case_no_tree.log 2>&1; then \
	    echo "clock check without a tree: expected a failure"; failed=1; fi; \
	if CLOCK_DEF=$(CURDIR)/$(ROUTE_DIR)/final.def CLOCK_SKEW_LIMIT=1 CLOCK_SPEF_DIR=$(ROUTE_SPEF_DIR) \
	    $(ROUTE_CHECK) scripts/clock_tree_check.tcl > $(ROUTE_DIR)/case_tight_skew.log 2>&1; then \
	    echo "clock check with a 1 ps skew limit: expected a failure"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "route checks: both bad cases fail"

# The reserved M7 tracks and the SLVT share on the routed layout; the share check must fail at a limit of 0.1%.
route-check: $(ROUTE_DIR)/final.odb
	$(PNR_CHECK_TRACKS) $(ROUTE_DIR)/final.def

slvt-check: $(ROUTE_DIR)/final.odb
	tclsh scripts/slvt_share.tcl $(ROUTE_DIR)/final.def
	@if tclsh scripts/slvt_share.tcl $(ROUTE_DIR)/final.def 0.1 > /dev/null; then \
	    echo "SLVT share at a 0.1% limit: expected a failure"; exit 1; fi

.PHONY: route route-check slvt-check clock-check lane-table route-check-cases
