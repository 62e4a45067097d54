# SPEED SURVEY
# make speed-survey CORE_PERIOD_PS=P runs the released flow from synthesis to global route at another
# core_clk period. It runs in a tree of its own, build/survey/P/tree, whose files link to the project's and
# whose build folder is build/survey/P, so its stages land in build/survey/P/{syn,pnr,route} with the
# released scripts, settings and checksums. Only the tree's functional constraints differ. At the released
# period they equal constraints/sennar_fhp_func.sdc, and at any other period core_period is set and the scan
# port delay is SURVEY_SCAN_DELAY_PS.
RELEASED_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9.]*\) *$$/\1/p' constraints/sennar_fhp_func.sdc)
CORE_PERIOD_PS ?= $(RELEASED_PERIOD_PS)
SURVEY_SCAN_DELAY_PS ?= 280.0
SURVEY_DIR := build/survey/$(CORE_PERIOD_PS)
SURVEY_TREE := $(SURVEY_DIR)/tree
SURVEY_SDC := $(SURVEY_TREE)/constraints/sennar_fhp_func.sdc
SURVEY_LINKS := $(filter-out build constraints flow,$(wildcard *))

# The released targets read constraints/ alone, so any other period is refused there.
ifeq ($(SURVEY_INSIDE),)
ifneq ($(CORE_PERIOD_PS),$(RELEASED_PERIOD_PS))
ifneq ($(filter-out speed-survey survey-%,$(or $(MAKECMDGOALS),help)),)
$(error CORE_PERIOD_PS=$(CORE_PERIOD_PS) is for make speed-survey and the survey-* targets; the released flow keeps $(RELEASED_PERIOD_PS) ps)
endif
endif
endif

# TREE
# The flow folder is a real folder of links, because the layout scripts find the project from the folder
# above flow/ and read the constraints from there. A folder link would lead them back to constraints/.
# The constraints are copies, because synthesis reads no file that a link leads outside the folder of the
# file it was given. A copy replaces the file in the tree and is never written through a link.
survey-tree:
	@test "$(SURVEY_INSIDE)" = "" || { echo "survey-tree: not inside a survey tree"; exit 1; }
	@mkdir -p $(SURVEY_TREE)/flow $(SURVEY_TREE)/constraints
	@test ! -L $(SURVEY_TREE)/constraints -a ! -L $(SURVEY_TREE)/flow
	@for entry in $(SURVEY_LINKS); do ln -sfn $(CURDIR)/$$entry $(SURVEY_TREE)/$$entry; done
	@ln -sfn .. $(SURVEY_TREE)/build
	@for file in flow/*; do ln -sfn $(CURDIR)/$$file $(SURVEY_TREE)/$$file; done
	@cp -p --remove-destination constraints/* $(SURVEY_TREE)/constraints/
ifneq ($(CORE_PERIOD_PS),$(RELEASED_PERIOD_PS))
	@python3 scripts/survey_sdc.py --period $(CORE_PERIOD_PS) --scan-delay $(SURVEY_SCAN_DELAY_PS) \
	    constraints/sennar_fhp_func.sdc $(SURVEY_SDC).new
	@mv -f $(SURVEY_SDC).new $(SURVEY_SDC)
else
	@cmp constraints/sennar_fhp_func.sdc $(SURVEY_SDC) && echo "$(SURVEY_SDC): the released constraints"
endif
	@git diff --quiet -- constraints || { echo "survey-tree: constraints/ changed"; exit 1; }

# LAYOUT
# The stages run under the released rules inside the tree, each rerun only when its checksum changes.
survey-layout: survey-tree
	$(MAKE) -C $(SURVEY_TREE) SURVEY_INSIDE=1 build/route/global_route.odb

# TIMING
# The router's timer on the clock-tree and global-route databases, at SS for setup and FF for hold, as the
# stages time them.
SURVEY_TIMING_DIR := $(SURVEY_DIR)/timing
SURVEY_STAGES := cts global_route
SURVEY_RUN = SDC_FILE=$(CURDIR)/$(SURVEY_SDC) RESULTS_DIR=$(CURDIR)/$(SURVEY_DIR)/pnr \
    ROUTE_DIR=$(CURDIR)/$(SURVEY_DIR)/route PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_RUN)

survey-timing:
	@mkdir -p $(SURVEY_TIMING_DIR)
	@for stage in $(SURVEY_STAGES); do \
	    test -f $(SURVEY_DIR)/route/$$stage.odb || { echo "survey-timing: no $(SURVEY_DIR)/route/$$stage.odb"; exit 1; }; \
	    echo "survey timing $$stage"; \
	    SURVEY_STAGE=$$stage SURVEY_OUT=$(CURDIR)/$(SURVEY_TIMING_DIR) $(SURVEY_RUN) flow/survey_timing.tcl \
	        > $(SURVEY_TIMING_DIR)/$$stage.log 2>&1 || { tail -20 $(SURVEY_TIMING_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/survey_families.py --period $(CORE_PERIOD_PS) $(SURVEY_TIMING_DIR)

# CELL AREA
# The synthesized cell area against the largest that the floorplan's derivation fits in the released core.
SURVEY_CORE_UM ?= 270.0

survey-area:
	python3 scripts/survey_area.py $(addprefix --lef ,$(PNR_LEFS)) --settings flow/settings.tcl \
	    --core $(SURVEY_CORE_UM) --floorplan-log $(SURVEY_DIR)/pnr/floorplan.log \
	    $(SURVEY_DIR)/syn/sennar_fhp.synth.v | tee $(SURVEY_DIR)/area.txt; exit $${PIPESTATUS[0]}

speed-survey: survey-layout
	$(MAKE) survey-timing survey-area

# COMPARISON
# The survey's netlist and placed DEF against a released build folder, byte for byte.
SURVEY_REFERENCE ?=

survey-compare:
	@test -n "$(SURVEY_REFERENCE)" || { echo "SURVEY_REFERENCE must name a released build folder"; exit 1; }
	@failed=0; \
	for file in syn/sennar_fhp.synth.v pnr/detail_place.def; do \
	    if cmp -s $(SURVEY_REFERENCE)/$$file $(SURVEY_DIR)/$$file; then \
	        echo "same: $$file $$(sha256sum < $(SURVEY_DIR)/$$file | cut -c1-16)"; \
	    else \
	        echo "FAIL: $$file differs from $(SURVEY_REFERENCE)/$$file"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# TABLE
# Families of both periods side by side, after the tree and after global route.
SURVEY_PERIODS ?= 941.2 800.0

survey-table:
	python3 scripts/survey_families.py --table $(foreach period,$(SURVEY_PERIODS),build/survey/$(period)/timing) \
	    | tee build/survey/families.rst; exit $${PIPESTATUS[0]}

# BAD CASES
# Each must fail: the constraint copy from constraints without the period line or with the scan delay set
# twice, the area check against a floorplan log with another cell area, and the family tables with one
# report's slack changed.
survey-cases:
	@mkdir -p $(SURVEY_DIR)/cases
	@sed '/^set core_period /d' constraints/sennar_fhp_func.sdc > $(SURVEY_DIR)/cases/no_period.sdc
	@sed 's/^\(set scan_delay .*\)$$/\1\n\1/' constraints/sennar_fhp_func.sdc > $(SURVEY_DIR)/cases/two_scan_delays.sdc
	@sed 's/^Floorplan: cells [0-9.]*/Floorplan: cells 8000.0/' $(SURVEY_DIR)/pnr/floorplan.log > $(SURVEY_DIR)/cases/floorplan.log
	@rm -rf $(SURVEY_DIR)/cases/timing && cp -r $(SURVEY_TIMING_DIR) $(SURVEY_DIR)/cases/timing
	@sed -i '0,/slack (MET)/s/^\( *\)[0-9.-]*\( *slack (MET)\)/\1999.9\2/' $(SURVEY_DIR)/cases/timing/cts_setup_paths.rpt
	@failed=0; \
	for case in no_period two_scan_delays; do \
	    if python3 scripts/survey_sdc.py --period $(CORE_PERIOD_PS) --scan-delay $(SURVEY_SCAN_DELAY_PS) \
	        $(SURVEY_DIR)/cases/$$case.sdc $(SURVEY_DIR)/cases/$$case.out.sdc > $(SURVEY_DIR)/cases/$$case.log 2>&1; then \
	        echo "$$case: expected a failure"; failed=1; else echo "$$case: $$(tail -1 $(SURVEY_DIR)/cases/$$case.log)"; fi; \
	done; \
	if python3 scripts/survey_area.py $(addprefix --lef ,$(PNR_LEFS)) --settings flow/settings.tcl --core $(SURVEY_CORE_UM) \
	    --floorplan-log $(SURVEY_DIR)/cases/floorplan.log $(SURVEY_DIR)/syn/sennar_fhp.synth.v > $(SURVEY_DIR)/cases/area.log; then \
	    echo "area: expected a failure"; failed=1; else echo "area: $$(grep FAIL $(SURVEY_DIR)/cases/area.log)"; fi; \
	if python3 scripts/survey_families.py --period $(CORE_PERIOD_PS) $(SURVEY_DIR)/cases/timing > $(SURVEY_DIR)/cases/families.log; then \
	    echo "families: expected a failure"; failed=1; else echo "families: $$(tail -1 $(SURVEY_DIR)/cases/families.log)"; fi; \
	[ $$failed -eq 0 ] && echo "survey checks: 4 bad cases fail"

.PHONY: speed-survey survey-tree survey-layout survey-timing survey-area survey-compare survey-table survey-cases
