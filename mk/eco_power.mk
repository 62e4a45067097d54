# RELEASE 1.3 POWER
# Release 1.2 and the ECO, each on its routed netlist with the parasitics that its own layout stage extracted,
# at the design's core period. Both netlists run one testbench, the patched copy with the uplink-only test of
# tests/power added, so the stimulus is the same. The workload counts its whole run. The uplink-only test
# counts from just before DL_ENABLE is cleared to its end.
ECO_POWER_DIR := build/eco/power
ECO_POWER_PERIOD := $(CORE_PERIOD_NS)
ECO_POWER_LIMITS := signoff/sennar_fhp.limits.toml
ECO_POWER_RUNS := workload ul_only
ECO_POWER_GATE := u_downlink.u_parser.u_parse_gate.u_icg

ECO_POWER_BASE_NETLIST := $(ROUTE_DIR)/final.v
ECO_POWER_BASE_SPEF := $(ROUTE_DIR)/final.spef
ECO_POWER_ECO_NETLIST := $(ECO_LAYOUT)/final.v
ECO_POWER_ECO_SPEF := $(ECO_LAYOUT)/final.spef

ECO_POWER_REPORTS := $(foreach layout,1.2 eco,$(foreach run,$(ECO_POWER_RUNS),$(ECO_POWER_DIR)/$(layout)/$(run)/power.rpt))

# TESTBENCH
$(ECO_POWER_DIR)/tb/sennar_fhp_tb.sv: $(ECO_SRC)/rtl/files.f tests/power/ul_only.patch
	@mkdir -p $(@D)
	cp $(ECO_SRC)/tb/sennar_fhp_tb.sv $@.new
	patch --no-backup-if-mismatch $@.new tests/power/ul_only.patch
	@mv $@.new $@

$(ECO_SRC)/tb/fhp_tb_pkg.sv: $(ECO_SRC)/rtl/files.f
	@test -f $@

# CONSTRAINTS AT THE DESIGN PERIOD
# The copy names the folder of the constraints it sources, since it stands in another one.
$(ECO_POWER_DIR)/func.sdc: constraints/sennar_fhp_func.sdc
	@mkdir -p $(@D)
	@period=$$(awk -v ns=$(ECO_POWER_PERIOD) 'BEGIN { printf "%.1f", ns * 1000 }'); \
	sed -e "s/^set core_period .*/set core_period $$period/" \
	    -e 's#\[file dirname \[info script\]\]#$(CURDIR)/constraints#' $< > $@.new; \
	[ "$$(grep -c '^set core_period' $@.new)" = 1 ] && grep -q "^set core_period $$period$$" $@.new \
	    || { echo "$@: core_period not set to $$period"; exit 1; }
	@mv $@.new $@

# POWER OF ONE RUN
# Arguments: netlist, parasitics.
define eco_power_report
	@POWER_SPEF=$(2) POWER_SDC=$(ECO_POWER_DIR)/func.sdc POWER_ACTIVITY=$< POWER_REPORT=$@.new \
	    POWER_NETLIST=$(CURDIR)/$(1) POWER_GATE=$(ECO_POWER_GATE) \
	    $(ECO_POWER_RUN) scripts/eco_power.tcl > $(@D)/power.log 2>&1 \
	    || { rm -f $@ $@.new; grep -E '^Error|^\[ERROR' $(@D)/power.log | head -5; exit 1; }
	@mv $@.new $@
	@echo "power $(patsubst $(ECO_POWER_DIR)/%/power.rpt,%,$@): $$(grep -m 1 '^parser branch cells' $@)"
endef

ECO_POWER_SCRIPTS := scripts/eco_power.tcl scripts/power.tcl flow/settings.tcl

$(ECO_POWER_DIR)/1.2/%/power.rpt: $(ECO_POWER_DIR)/1.2/%/activity.saif $(ECO_POWER_DIR)/func.sdc \
    $(ECO_POWER_BASE_SPEF) $(ECO_POWER_SCRIPTS)
	$(call eco_power_report,$(ECO_POWER_BASE_NETLIST),$(ECO_POWER_BASE_SPEF))

$(ECO_POWER_DIR)/eco/%/power.rpt: $(ECO_POWER_DIR)/eco/%/activity.saif $(ECO_POWER_DIR)/func.sdc \
    $(ECO_POWER_ECO_SPEF) $(ECO_POWER_SCRIPTS)
	$(call eco_power_report,$(ECO_POWER_ECO_NETLIST),$(ECO_POWER_ECO_SPEF))

.PRECIOUS: $(ECO_POWER_DIR)/%/activity.saif

# TABLE
ECO_POWER_TABLE = python3 scripts/eco_power_table.py --limits $(ECO_POWER_LIMITS) --period-ns $(ECO_POWER_PERIOD) \
    --base-spef $(ECO_POWER_BASE_SPEF) --eco-spef $(ECO_POWER_ECO_SPEF) --runs "$(ECO_POWER_RUNS)"

eco-power: $(ECO_POWER_REPORTS)
	@$(ECO_POWER_TABLE) --json $(ECO_POWER_DIR)/eco_power.json $(ECO_POWER_DIR) | tee $(ECO_POWER_DIR)/eco_power.txt; \
	    exit $${PIPESTATUS[0]}
	@echo "Both netlists ran $(ECO_POWER_DIR)/tb/sennar_fhp_tb.sv, the patched testbench with tests/power/ul_only.patch on top, at seed 1." \
	    | tee -a $(ECO_POWER_DIR)/eco_power.txt
	@$(MAKE) --no-print-directory eco-power-check-cases

# BAD INPUTS
# Each case copies the four reports and damages the ECO's uplink-only one: cut after half its lines, or
# naming sign-off's parasitics. The table must refuse both and pass the plain copy.
ECO_POWER_CASES := $(ECO_POWER_DIR)/cases
ECO_POWER_DAMAGED := eco/ul_only

eco-power-check-cases: $(ECO_POWER_REPORTS)
	@report=$(ECO_POWER_DIR)/$(ECO_POWER_DAMAGED)/power.rpt; failed=0; \
	for case in good truncated signoff_parasitics; do \
	    folder=$(ECO_POWER_CASES)/$$case; \
	    rm -rf $$folder; \
	    for copy in $(patsubst $(ECO_POWER_DIR)/%/power.rpt,%,$(ECO_POWER_REPORTS)); do \
	        mkdir -p $$folder/$$copy; \
	        cp $(ECO_POWER_DIR)/$$copy/power.rpt $$folder/$$copy/power.rpt; \
	        ln -s $(CURDIR)/$(ECO_POWER_DIR)/$$copy/activity.saif $$folder/$$copy/activity.saif; \
	    done; \
	    damaged=$$folder/$(ECO_POWER_DAMAGED)/power.rpt; \
	    case $$case in \
	        truncated) head -n $$(( $$(wc -l < $$report) / 2 )) $$report > $$damaged ;; \
	        signoff_parasitics) sed 's#^parasitics .*#parasitics build/signoff/sennar_fhp_eco/parasitics/TT.spef#' \
	            $$report > $$damaged ;; \
	    esac; \
	    cmp -s $$report $$damaged && [ $$case != good ] \
	        && { echo "power case $$case: the copy was not changed"; failed=1; continue; }; \
	    $(ECO_POWER_TABLE) $$folder > $$folder/table.log 2>&1; \
	    status=$$?; message=$$(grep -m 1 '^power table:' $$folder/table.log); \
	    if [ $$case = good ]; then \
	        [ $$status -eq 0 ] && verdict=pass || { verdict="fails: $$(tail -1 $$folder/table.log)"; failed=1; }; \
	    elif [ $$status -ne 0 ] && [ -n "$$message" ]; then \
	        verdict="refused as it should be ($$message)"; \
	    else \
	        verdict="not refused, exit $$status"; failed=1; \
	    fi; \
	    echo "power case $$case: $$verdict"; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: eco-power eco-power-check-cases
