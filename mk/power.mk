# POWER AT SEVERAL CORE PERIODS
# The routed layout and the parasitics of a sign-off run, with activity from our own run of the workload at
# each period of POWER_PERIODS. The run at the sign-off period over the whole workload is added to compare
# with sign-off's own figure.
POWER_DIR := build/power941
POWER_SIGNOFF ?= build/signoff/sennar_fhp
POWER_PERIODS ?= 0.9412 0.8
POWER_SIGNOFF_PERIOD ?= $(CORE_PERIOD_NS)
POWER_NETLIST ?= build/route/final.v
POWER_LIMITS := signoff/sennar_fhp.limits.toml
POWER_SIM_DEPS := rtl/files.f $(shell cat rtl/files.f) $(wildcard tb/*.sv tb/models/*.sv model/*.sv tests/cases/*.svh) \
    tests/power/workload_window.sv
POWER_RUNS := $(POWER_PERIODS) $(POWER_SIGNOFF_PERIOD)-run

# CONSTRAINTS AT THE RUN'S PERIOD
# The copy names the folder of the constraints it sources, since it stands in another one.
$(POWER_DIR)/%/func.sdc: constraints/sennar_fhp_func.sdc
	@mkdir -p $(@D)
	@period=$*; period=$$(awk -v ns=$${period%-run} 'BEGIN { printf "%.1f", ns * 1000 }'); \
	sed -e "s/^set core_period .*/set core_period $$period/" \
	    -e 's#\[file dirname \[info script\]\]#$(CURDIR)/constraints#' $< > $@.new; \
	[ "$$(grep -c '^set core_period' $@.new)" = 1 ] && grep -q "^set core_period $$period$$" $@.new \
	    || { echo "$@: core_period not set to $$period"; exit 1; }
	@mv $@.new $@

# POWER OF ONE RUN
# The kit has one RC model, so sign-off's SS and FF parasitics are the same extraction. A run folder without
# TT.spef is read at SS, and only when SS.spef and FF.spef are equal byte for byte.
$(POWER_DIR)/%/power.rpt: $(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/func.sdc scripts/power.tcl FORCE
	@spef=$(POWER_SIGNOFF)/parasitics/TT.spef; \
	if [ ! -f $$spef ]; then \
	    spef=$(POWER_SIGNOFF)/parasitics/SS.spef; \
	    cmp -s $$spef $(POWER_SIGNOFF)/parasitics/FF.spef \
	        || { echo "power $*: no TT.spef in $(POWER_SIGNOFF), and SS and FF differ or are missing"; exit 1; }; \
	fi; \
	POWER_SPEF=$$spef POWER_SDC=$(word 2,$^) POWER_ACTIVITY=$< POWER_REPORT=$@.new POWER_NETLIST=$(CURDIR)/$(POWER_NETLIST) \
	    $(POWER_RUN) scripts/power.tcl > $(@D)/power.log 2>&1 \
	    || { rm -f $@ $@.new; grep -E '^Error|^\[ERROR' $(@D)/power.log | head -5; exit 1; }
	@mv $@.new $@

# Kept between runs, so that a new sign-off folder only times the same activity again.
.PRECIOUS: $(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/func.sdc

# TABLE
power-periods: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power.rpt)
	@python3 scripts/power_table.py --limits $(POWER_LIMITS) --signoff $(POWER_SIGNOFF) \
	    --json $(POWER_DIR)/power_periods.json $(addprefix $(POWER_DIR)/,$(POWER_RUNS)) | tee $(POWER_DIR)/power_periods.txt; \
	    exit $${PIPESTATUS[0]}

# BAD INPUTS
# Copies of the report at the sign-off period, each damaged once, which the table must refuse: the clock group's line
# left out, the total line not the sum of the groups, and the SRAM counts left out.
POWER_CASES := $(POWER_DIR)/cases

power-periods-check-cases: $(POWER_DIR)/$(lastword $(POWER_RUNS))/power.rpt
	@report=$<; run=$(lastword $(POWER_RUNS)); failed=0; \
	for case in good no_clock_line total_not_sum no_macro_count; do \
	    mkdir -p $(POWER_CASES)/$$case/$$run; \
	    case $$case in \
	        good) cp $$report $(POWER_CASES)/$$case/$$run/power.rpt ;; \
	        no_clock_line) grep -v '^Clock ' $$report > $(POWER_CASES)/$$case/$$run/power.rpt ;; \
	        total_not_sum) awk '/^Total / { $$5 = $$5 * 1.1 } { print }' $$report > $(POWER_CASES)/$$case/$$run/power.rpt ;; \
	        no_macro_count) grep -v '^macro ' $$report > $(POWER_CASES)/$$case/$$run/power.rpt ;; \
	    esac; \
	    cmp -s $$report $(POWER_CASES)/$$case/$$run/power.rpt && [ $$case != good ] \
	        && { echo "power case $$case: the copy was not changed"; failed=1; continue; }; \
	    python3 scripts/power_table.py --limits $(POWER_LIMITS) --signoff $(POWER_SIGNOFF) \
	        $(POWER_CASES)/$$case/$$run > $(POWER_CASES)/$$case/table.log 2>&1; \
	    status=$$?; message=$$(grep -m 1 '^power table:' $(POWER_CASES)/$$case/table.log); \
	    if [ $$case = good ]; then \
	        [ $$status -eq 0 ] && verdict=pass || { verdict="fails: $$(tail -1 $(POWER_CASES)/$$case/table.log)"; failed=1; }; \
	    elif [ $$status -ne 0 ] && [ -n "$$message" ]; then \
	        verdict="refused as it should be ($$message)"; \
	    else \
	        verdict="not refused, exit $$status"; failed=1; \
	    fi; \
	    echo "power case $$case: $$verdict"; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: power-periods power-periods-check-cases
