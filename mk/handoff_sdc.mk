# CONSTRAINTS FOR THE CHIP
# One self-contained copy of the func and shift constraints for each corner, in which every port budget counts
# from the register that sign-off's helper chose for that clock, mode and corner. The registers come from the
# committed table, drawn from a sign-off run folder by make reference-registers. The views folder gives the
# layout that the copies are for and the parasitics of the check; the copies and the check may be written
# elsewhere.
HANDOFF_SDC_SIGNOFF ?= build/signoff/sennar_fhp
HANDOFF_SDC_RUN ?= signoff-05
HANDOFF_SDC_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_SDC_DIR ?= $(HANDOFF_SDC_VIEWS)/constraints
HANDOFF_SDC_CHECK ?= $(HANDOFF_SDC_VIEWS)/sdc_check
HANDOFF_SDC_THREADS ?= 4
REFERENCE_REGISTERS := constraints/reference_registers.tsv

HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_SOURCES := $(addprefix constraints/sennar_fhp_,func.sdc shift.sdc clocks.sdc ports.sdc)
HANDOFF_SDC_COPIES := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,SS TT FF,\
    $(HANDOFF_SDC_DIR)/sennar_fhp_$(mode)_$(corner).sdc))

# REFERENCE REGISTERS
# REFERENCE_LAYOUT names the timed final.def where the run read another layout too, as an ECO run does.
REFERENCE_LAYOUT ?=

reference-registers:
	python3 scripts/reference_registers.py $(HANDOFF_SDC_SIGNOFF) $(REFERENCE_REGISTERS) --run $(HANDOFF_SDC_RUN) \
	    $(if $(REFERENCE_LAYOUT),--layout $(REFERENCE_LAYOUT))

reference-check:
	python3 scripts/reference_registers.py --check $(HANDOFF_SDC_SIGNOFF) $(REFERENCE_REGISTERS) \
	    $(if $(REFERENCE_LAYOUT),--layout $(REFERENCE_LAYOUT))

# COPIES
handoff-sdc: $(HANDOFF_SDC_COPIES)

$(HANDOFF_SDC_COPIES) &: $(REFERENCE_REGISTERS) scripts/handoff_sdc.py $(HANDOFF_SDC_SOURCES) \
        $(HANDOFF_SDC_VIEWS)/layout/layout.sum
	python3 scripts/handoff_sdc.py --registers $(REFERENCE_REGISTERS) \
	    --layout-sum $(HANDOFF_SDC_VIEWS)/layout/layout.sum $(HANDOFF_SDC_DIR)

# PORT SLACKS
# The check times the MAC, symbol-time and scan ports at SS and FF, the corners of the hand-off parasitics.
# Each session writes SESSION/port_slacks_MODE_CORNER.tsv:
#   signoff            sign-off's own session again, from the run folder with the helper
#   copy_signoff       the copy in sign-off's timer on the run's database and libraries and the hand-off
#                      parasitics
#   copy               the copy in the router's timer on the hand-off layout, libraries and parasitics
# and, for make handoff-sdc-steps, one input at a time between the two:
#   step_constraints   the copy in sign-off's timer on the run's libraries, database and parasitics
#   step_timer         the copy in the router's timer on the run's libraries and parasitics
#   step_libraries     as step_timer, with the platform's libraries
HANDOFF_SDC_CASES := $(foreach mode,$(HANDOFF_SDC_MODES),$(mode)_SS $(mode)_FF)
handoff_sdc_mode = $(word 1,$(subst _, ,$(1)))
handoff_sdc_corner = $(word 2,$(subst _, ,$(1)))
handoff_sdc_slacks = $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_SDC_CHECK)/$(1)/port_slacks_$(case).tsv)

HANDOFF_SDC_SESSION = RESULTS_DIR=$(abspath $(@D)) SLACKS_OUTPUT=$(abspath $@) \
    SLACKS_MODE=$(call handoff_sdc_mode,$*) SLACKS_CORNER=$(call handoff_sdc_corner,$*)
HANDOFF_SDC_RUN_FILES = SLACKS_RUN=$(abspath $(HANDOFF_SDC_SIGNOFF))
HANDOFF_SDC_COPY = SLACKS_SDC=$(abspath $(HANDOFF_SDC_DIR))/sennar_fhp_$*.sdc
HANDOFF_SDC_LAYOUT = SLACKS_LAYOUT=$(abspath $(HANDOFF_SDC_VIEWS))/layout/final.odb
HANDOFF_SDC_OPENROAD = openroad -no_splash -no_init -threads $(HANDOFF_SDC_THREADS) -exit scripts/port_slacks.tcl
HANDOFF_SDC_ROUTER = $(PNR) -threads $(HANDOFF_SDC_THREADS) -exit scripts/port_slacks.tcl

# A session that fails leaves its log's tail, and a copy that reads with a warning fails its session.
handoff_sdc_log = > $(@:.tsv=.log) 2>&1 || { rm -f $@; tail -20 $(@:.tsv=.log); exit 1; }
handoff_sdc_quiet = @! grep -E '^\[(WARNING|ERROR)' $(@:.tsv=.log) || { rm -f $@; echo "$@: warnings above"; exit 1; }

$(HANDOFF_SDC_CHECK)/signoff/port_slacks_%.tsv: scripts/port_slacks.tcl $(HANDOFF_SDC_SOURCES) \
        $(HANDOFF_SDC_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_RUN_FILES) $(HANDOFF_SDC_OPENROAD) $(handoff_sdc_log)

$(HANDOFF_SDC_CHECK)/copy/port_slacks_%.tsv: scripts/port_slacks.tcl $(HANDOFF_SDC_COPIES) \
        $(HANDOFF_SDC_VIEWS)/sennar_fhp_SS.spef $(HANDOFF_SDC_VIEWS)/sennar_fhp_FF.spef
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_COPY) $(HANDOFF_SDC_LAYOUT) \
	    SLACKS_SPEF=$(abspath $(HANDOFF_SDC_VIEWS))/sennar_fhp_$(if $(filter FF,$(call handoff_sdc_corner,$*)),FF,SS).spef \
	    $(HANDOFF_SDC_ROUTER) $(handoff_sdc_log)
	$(handoff_sdc_quiet)

# The copy in sign-off's timer with the hand-off parasitics, on the run's database and libraries. With the
# platform's own libraries the timer passes no clock through a clock gate whose test enable is held high,
# so in shift the registers behind the gates, and the MAC ports, go untimed.
$(HANDOFF_SDC_CHECK)/copy_signoff/port_slacks_%.tsv: scripts/port_slacks.tcl $(HANDOFF_SDC_COPIES) \
        $(HANDOFF_SDC_SIGNOFF)/report.json $(HANDOFF_SDC_VIEWS)/sennar_fhp_SS.spef $(HANDOFF_SDC_VIEWS)/sennar_fhp_FF.spef
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_RUN_FILES) $(HANDOFF_SDC_COPY) \
	    SLACKS_SPEF=$(abspath $(HANDOFF_SDC_VIEWS))/sennar_fhp_$(if $(filter FF,$(call handoff_sdc_corner,$*)),FF,SS).spef \
	    $(HANDOFF_SDC_OPENROAD) $(handoff_sdc_log)
	$(handoff_sdc_quiet)

$(HANDOFF_SDC_CHECK)/step_constraints/port_slacks_%.tsv: scripts/port_slacks.tcl $(HANDOFF_SDC_COPIES) \
        $(HANDOFF_SDC_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_RUN_FILES) $(HANDOFF_SDC_COPY) $(HANDOFF_SDC_OPENROAD) $(handoff_sdc_log)
	$(handoff_sdc_quiet)

$(HANDOFF_SDC_CHECK)/step_timer/port_slacks_%.tsv: scripts/port_slacks.tcl $(HANDOFF_SDC_COPIES) \
        $(HANDOFF_SDC_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_RUN_FILES) $(HANDOFF_SDC_COPY) $(HANDOFF_SDC_LAYOUT) \
	    $(HANDOFF_SDC_ROUTER) $(handoff_sdc_log)
	$(handoff_sdc_quiet)

$(HANDOFF_SDC_CHECK)/step_libraries/port_slacks_%.tsv: scripts/port_slacks.tcl $(HANDOFF_SDC_COPIES) \
        $(HANDOFF_SDC_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_RUN_FILES) SLACKS_LIBRARIES=platform $(HANDOFF_SDC_COPY) \
	    $(HANDOFF_SDC_LAYOUT) $(HANDOFF_SDC_ROUTER) $(handoff_sdc_log)
	$(handoff_sdc_quiet)

# CHECK
# Every port's setup and hold slack from the copy against sign-off's within 1 ps, at SS and FF in both modes.
# The sign-off session must also repeat the run: its slacks are held to the run's own table, and the
# registers that its helper chose to the committed table. The typical copies are read too, on the slow
# corner's parasitics as the typical views are, so that every copy is seen to read without a warning.
HANDOFF_SDC_COMPARE = python3 scripts/compare_port_slacks.py

handoff-sdc-check: $(call handoff_sdc_slacks,signoff) $(call handoff_sdc_slacks,copy_signoff) \
        $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_CHECK)/copy/port_slacks_$(mode)_TT.tsv)
	@$(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/signoff $(HANDOFF_SDC_CHECK)/copy_signoff \
	    --signoff $(HANDOFF_SDC_SIGNOFF) --registers $(REFERENCE_REGISTERS) > $(HANDOFF_SDC_CHECK)/comparison.txt; \
	status=$$?; echo "table: $(HANDOFF_SDC_CHECK)/comparison.txt"; \
	sed -n '/^Worst/,$$p' $(HANDOFF_SDC_CHECK)/comparison.txt | grep . || tail -20 $(HANDOFF_SDC_CHECK)/comparison.txt; \
	exit $$status

# The same copies in the router's timer, which reads an output delay's reference pin otherwise (tools notes).
handoff-sdc-router: $(call handoff_sdc_slacks,signoff) $(call handoff_sdc_slacks,copy)
	@$(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/signoff $(HANDOFF_SDC_CHECK)/copy \
	    --signoff $(HANDOFF_SDC_SIGNOFF) --registers $(REFERENCE_REGISTERS) > $(HANDOFF_SDC_CHECK)/router.txt; \
	status=$$?; sed -n '/^Worst/,$$p' $(HANDOFF_SDC_CHECK)/router.txt | grep . || tail -20 $(HANDOFF_SDC_CHECK)/router.txt; \
	exit $$status

# Where the two sessions part, one input at a time. A step that differs is a finding, not a failure, but a
# step that cannot be compared fails.
HANDOFF_SDC_STEPS := signoff step_constraints step_timer step_libraries copy

handoff-sdc-steps: $(foreach step,$(HANDOFF_SDC_STEPS),$(call handoff_sdc_slacks,$(step)))
	@set -- $(HANDOFF_SDC_STEPS); failed=0; \
	while [ $$# -ge 2 ]; do \
	    $(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/$$1 $(HANDOFF_SDC_CHECK)/$$2 --names $$1 $$2 \
	        > $(HANDOFF_SDC_CHECK)/$$1-$$2.txt; \
	    [ $$? -le 1 ] || failed=1; \
	    sed -n '/^Worst/,$$p' $(HANDOFF_SDC_CHECK)/$$1-$$2.txt; \
	    shift; \
	done; \
	exit $$failed

# The transmit window of the copies against the block's own multicycle form, in the router's timer.
$(HANDOFF_SDC_CHECK)/multicycle/sennar_fhp_func_SS.sdc: $(REFERENCE_REGISTERS) scripts/handoff_sdc.py $(HANDOFF_SDC_SOURCES)
	python3 scripts/handoff_sdc.py --multicycle --registers $(REFERENCE_REGISTERS) $(@D)

$(HANDOFF_SDC_CHECK)/transmit/%/port_slacks_func_SS.tsv $(HANDOFF_SDC_CHECK)/transmit/%/port_slacks_func_FF.tsv &: \
        scripts/port_slacks.tcl $(HANDOFF_SDC_COPIES) $(HANDOFF_SDC_CHECK)/multicycle/sennar_fhp_func_SS.sdc
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	    output=$(abspath $(@D))/port_slacks_func_$$corner.tsv; \
	    copies=$(abspath $(if $(filter multicycle,$*),$(HANDOFF_SDC_CHECK)/multicycle,$(HANDOFF_SDC_DIR))); \
	    RESULTS_DIR=$(abspath $(@D)) SLACKS_OUTPUT=$$output SLACKS_MODE=func SLACKS_CORNER=$$corner \
	        SLACKS_PORTS='tx_d* tx_frm*' SLACKS_SDC=$$copies/sennar_fhp_func_$$corner.sdc $(HANDOFF_SDC_LAYOUT) \
	        SLACKS_SPEF=$(abspath $(HANDOFF_SDC_VIEWS))/sennar_fhp_$$corner.spef \
	        $(HANDOFF_SDC_ROUTER) > $${output%.tsv}.log 2>&1 || { rm -f $$output; tail -20 $${output%.tsv}.log; exit 1; }; \
	done

handoff-sdc-transmit: $(HANDOFF_SDC_CHECK)/transmit/multicycle/port_slacks_func_SS.tsv \
        $(HANDOFF_SDC_CHECK)/transmit/copy/port_slacks_func_SS.tsv
	@$(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/transmit/multicycle $(HANDOFF_SDC_CHECK)/transmit/copy \
	    --modes func --bound 0.01 --names multicycle copy > $(HANDOFF_SDC_CHECK)/transmit.txt; \
	status=$$?; sed -n '/^Worst/,$$p' $(HANDOFF_SDC_CHECK)/transmit.txt; exit $$status

# DAMAGED CASES
# The table check on a table whose FF core_clk register is SS's, the copies from a table of another layout,
# and the comparison on sign-off's slacks against themselves (which must pass), with one slack 1.5 ps off,
# with one port left out and with an empty file. Each must end on its expected verdict.
HANDOFF_SDC_DAMAGED := $(HANDOFF_SDC_CHECK)/damaged

handoff-sdc-check-cases: $(call handoff_sdc_slacks,signoff)
	@rm -rf $(HANDOFF_SDC_DAMAGED) && mkdir -p $(HANDOFF_SDC_DAMAGED)/off $(HANDOFF_SDC_DAMAGED)/left_out \
	    $(HANDOFF_SDC_DAMAGED)/empty
	@ss=$$(awk -F'\t' '$$1 == "func" && $$2 == "SS" && $$3 == "core_clk" {print $$4}' $(REFERENCE_REGISTERS)); \
	awk -F'\t' -v OFS='\t' -v pin="$$ss" '$$1 == "func" && $$2 == "FF" && $$3 == "core_clk" {$$4 = pin} 1' \
	    $(REFERENCE_REGISTERS) > $(HANDOFF_SDC_DAMAGED)/registers_ff_from_ss.tsv
	@awk '/^# Layout:/ {gsub(/[1-9]/, "0", $$NF)} 1' $(REFERENCE_REGISTERS) \
	    > $(HANDOFF_SDC_DAMAGED)/registers_other_layout.tsv
	@cp $(HANDOFF_SDC_CHECK)/signoff/*.tsv $(HANDOFF_SDC_DAMAGED)/off/
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "dl_axis_tvalid" && $$3 == "setup" {$$4 = sprintf("%.3f", $$4 + 1.5); done = 1} 1' \
	    $(HANDOFF_SDC_CHECK)/signoff/port_slacks_func_SS.tsv > $(HANDOFF_SDC_DAMAGED)/off/port_slacks_func_SS.tsv
	@cp $(HANDOFF_SDC_CHECK)/signoff/*.tsv $(HANDOFF_SDC_DAMAGED)/left_out/
	@awk -F'\t' '$$1 != "scan_out[15]"' $(HANDOFF_SDC_CHECK)/signoff/port_slacks_shift_FF.tsv \
	    > $(HANDOFF_SDC_DAMAGED)/left_out/port_slacks_shift_FF.tsv
	@cp $(HANDOFF_SDC_CHECK)/signoff/*.tsv $(HANDOFF_SDC_DAMAGED)/empty/
	@: > $(HANDOFF_SDC_DAMAGED)/empty/port_slacks_shift_SS.tsv
	@failed=0; \
	expect() { \
	    name=$$1; verdict=$$2; shift 2; "$$@" > $(HANDOFF_SDC_DAMAGED)/$$name.log 2>&1; status=$$?; \
	    last=$$(tail -1 $(HANDOFF_SDC_DAMAGED)/$$name.log); echo "$$name: $$last"; \
	    if [ "$${last%%:*}" != $$verdict ] || { [ $$verdict = PASS ] && [ $$status -ne 0 ]; } \
	        || { [ $$verdict != PASS ] && [ $$status -eq 0 ]; }; then \
	        echo "$$name: exit status $$status, expected $$verdict"; failed=1; fi; \
	}; \
	expect table_ff_from_ss FAIL python3 scripts/reference_registers.py --check $(HANDOFF_SDC_SIGNOFF) \
	    $(HANDOFF_SDC_DAMAGED)/registers_ff_from_ss.tsv; \
	expect copies_other_layout FAIL python3 scripts/handoff_sdc.py --registers $(HANDOFF_SDC_DAMAGED)/registers_other_layout.tsv \
	    --layout-sum $(HANDOFF_SDC_VIEWS)/layout/layout.sum $(HANDOFF_SDC_DAMAGED)/copies; \
	expect slacks_clean PASS $(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/signoff $(HANDOFF_SDC_CHECK)/signoff; \
	for name in off left_out; do \
	    expect slacks_$$name FAIL $(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/signoff $(HANDOFF_SDC_DAMAGED)/$$name; \
	done; \
	expect slacks_empty ERROR $(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/signoff $(HANDOFF_SDC_DAMAGED)/empty; \
	[ $$failed -eq 0 ] && echo "constraint copy checks: the clean case passes and 5 damaged cases fail"

.PHONY: reference-registers reference-check handoff-sdc handoff-sdc-check handoff-sdc-router handoff-sdc-steps handoff-sdc-transmit \
    handoff-sdc-check-cases
