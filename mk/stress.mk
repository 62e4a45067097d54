# RECEIVE FIFO STRESS
# Runs at another core_clk period go to a folder of their own.
STRESS_PERIOD_NS ?= $(CORE_PERIOD_NS)
STRESS_DIR ?= build/stress$(if $(filter-out 0.9412,$(STRESS_PERIOD_NS)),/p$(STRESS_PERIOD_NS))
STRESS_PERIOD := $(shell printf '%.4f' $(STRESS_PERIOD_NS))

# Sets period to the core_clk period in a log, and period_ok to yes when it is the one asked for.
stress_period_check = period=$$(sed -n 's/^STRESS core_clk period \([0-9.]*\) ns$$/\1/p' $(1)); \
    if [ "$$period" = "$(STRESS_PERIOD)" ]; then period_ok=yes; else period_ok=no; \
        echo "$(1): core_clk period $${period:-not reported}, expected $(STRESS_PERIOD) ns"; fi

# Sets drift_ok to no when a case named for an offset (ppm_core_slow_100, ppm_tx_fast_300) did not report its named
# clock drifting by that offset, to the nearest ppm.
stress_drift_check = drift_ok=yes; \
    named=$$(echo $(1) | awk -F_ '/^ppm_(core|tx)_(slow|fast)_[0-9]+$$/ { print $$2 "_clk", ($$3 == "fast" ? -$$4 : $$4) }'); \
    if [ -n "$$named" ]; then \
        clock=$$(echo $$named | cut -d' ' -f1); offset=$$(echo $$named | cut -d' ' -f2); \
        drift=$$(sed -n "s/^STRESS $$clock drift .* cycles, \([-0-9.]*\) ppm.*/\1/p" $(2)); \
        if ! awk -v drift="$$drift" -v offset=$$offset 'BEGIN { exit !(drift != "" && drift - offset < 0.5 && offset - drift < 0.5) }'; then \
            drift_ok=no; echo "$(2): $$clock drift $${drift:-not reported} ppm, the case name gives $$offset ppm"; \
        fi; \
    fi

STRESS_RTL ?= rtl/files.f
STRESS_CASES ?= tests/stress/cases.txt
STRESS_LIMIT ?= 12
STRESS_PARAMS ?=
STRESS_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
STRESS_SOURCES := -f $(STRESS_RTL) $(STRESS_MODELS) tests/stress/stress_watch.sv tests/stress/stress_tb.sv

# A case passes when the simulator exits 0, the bench closes with STRESS PASS, its figures line can be read and
# it ran at the period asked for. A case that stops before that fails, and so does a case list with no cases.
stress:
	@mkdir -p $(STRESS_DIR)
	@pass=0; fail=0; worst=0; full_total=0; \
	while read -r name args <&3; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    log=$(STRESS_DIR)/$$name.log; \
	    $(call stress_sim,$$log,stress_tb,$(STRESS_DIR)/cache,$(STRESS_PARAMS),$(STRESS_SOURCES) $$args \
	        +occupancy_limit=$(STRESS_LIMIT) +period_ns=$(STRESS_PERIOD_NS)); \
	    status=$$?; \
	    last=$$(grep -E '^STRESS (PASS|FAIL)$$' $$log | tail -1); \
	    occupancy=$$(sed -n 's/^STRESS receive FIFO occupancy \([0-9]*\),.*/\1/p' $$log); \
	    full=$$(sed -n 's/^STRESS receive FIFO occupancy .*, full \([0-9]*\) cycles$$/\1/p' $$log); \
	    $(call stress_period_check,$$log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "STRESS PASS" ] && [ -n "$$occupancy" ] && [ -n "$$full" ] \
	            && [ $$period_ok = yes ]; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=fail; \
	    fi; \
	    if [ -n "$$occupancy" ] && [ $$occupancy -gt $$worst ]; then worst=$$occupancy; fi; \
	    if [ -n "$$full" ]; then full_total=$$((full_total + full)); fi; \
	    echo "stress $$name: $$verdict, exit $$status, core_clk $${period:-none} ns, occupancy $${occupancy:-none}, full $${full:-none} cycles"; \
	    grep -m 3 -E 'element lost|overran|above the limit|full for|delivered' $$log; \
	done 3< $(STRESS_CASES); \
	echo "core_clk $(STRESS_PERIOD) ns: worst receive FIFO occupancy $$worst of limit $(STRESS_LIMIT), full flag raised in $$full_total lane cycles"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# The full flag check on receive FIFOs of four entries. Every case must fail, and each by a full flag, since
# none of them loses an element there. The cases hold at both 941.2 and 800 ps, so the check runs at either.
STRESS_CHECK_DIR = $(STRESS_DIR)/check_rx4

stress-check-cases:
	@if $(MAKE) --no-print-directory stress STRESS_DIR=$(STRESS_CHECK_DIR) STRESS_PARAMS=RX_FIFO_DEPTH=4 \
	        STRESS_CASES=tests/stress/check_cases.txt; then \
	    echo "receive FIFOs of 4 entries passed, expected to fail"; exit 1; \
	fi; \
	bad=0; \
	while read -r name args <&3; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    if ! grep -q '^STRESS core_clk period $(STRESS_PERIOD) ns$$' $(STRESS_CHECK_DIR)/$$name.log; then \
	        echo "case $$name: not run at $(STRESS_PERIOD) ns"; bad=1; \
	    elif grep -q -E 'receive FIFO [0-9] full for [1-9]' $(STRESS_CHECK_DIR)/$$name.log; then \
	        echo "case $$name fails on the full flag as expected"; \
	    else \
	        echo "case $$name: no full flag failure"; bad=1; \
	    fi; \
	done 3< tests/stress/check_cases.txt; \
	[ $$bad -eq 0 ]

.PHONY: stress stress-check-cases

# TRANSMIT CREDIT LOOP STRESS
STRESS_TX_CASES ?= tests/tx_stress/cases.txt
STRESS_TX_DEPTHS ?= 16 8
STRESS_TX_SOURCES := -f $(STRESS_RTL) $(STRESS_MODELS) tests/stress/stress_watch.sv tests/tx_stress/tx_watch.sv \
    tests/tx_stress/pass_probe.sv tests/tx_stress/tx_stress_tb.sv

# Arguments: depths, case list, folder. Prints the worst minimum fill of each depth.
define stress_tx_cases
	pass=0; fail=0; \
	for depth in $(1); do \
	    mkdir -p $(3)/tx$$depth; \
	    worst=none; \
	    while read -r name args <&3; do \
	        case "$$name" in ''|'#'*) continue ;; esac; \
	        log=$(3)/tx$$depth/$$name.log; \
	        $(call stress_sim,$$log,tx_stress_tb,$(3)/tx$$depth/cache,TX_FIFO_DEPTH=$$depth,$(STRESS_TX_SOURCES) $$args \
	            +period_ns=$(STRESS_PERIOD_NS)); \
	        status=$$?; \
	        last=$$(grep -E '^STRESS (PASS|FAIL)$$' $$log | tail -1); \
	        fill=$$(sed -n 's/^STRESS transmit FIFO minimum fill \([0-9]*\), depth [0-9]*$$/\1/p' $$log); \
	        $(call stress_period_check,$$log); \
	        $(call stress_drift_check,$$name,$$log); \
	        if [ $$status -eq 0 ] && [ "$$last" = "STRESS PASS" ] && [ -n "$$fill" ] && [ $$period_ok = yes ] \
	                && [ $$drift_ok = yes ]; then \
	            pass=$$((pass + 1)); verdict=pass; \
	        else \
	            fail=$$((fail + 1)); verdict=fail; \
	        fi; \
	        if [ -n "$$fill" ] && { [ "$$worst" = none ] || [ $$fill -lt $$worst ]; }; then worst=$$fill; fi; \
	        drifts=$$(sed -n 's/^STRESS \([a-z]*_clk\) drift .* cycles, \([-0-9.]*\) ppm.*/\1 \2 ppm/p' $$log | paste -sd, - | sed 's/,/, /'); \
	        echo "stress-tx depth $$depth $$name: $$verdict, exit $$status, core_clk $${period:-none} ns, minimum fill $${fill:-none}, drift $${drifts:-none}"; \
	        grep -m 3 -E 'underflow slot in|lane [0-9] played|symbols short|FIFO [0-9] refused|no slot decision|drift .* expected' $$log; \
	    done 3< $(2); \
	    echo "depth $$depth: worst minimum fill at a lane's slot decision $$worst"; \
	done; \
	echo "$$pass passed, $$fail failed"
endef

stress-tx:
	@$(call stress_tx_cases,$(STRESS_TX_DEPTHS),$(STRESS_TX_CASES),$(STRESS_DIR)); \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]
	@for depth in $(STRESS_TX_DEPTHS); do \
	    python3 tests/tx_stress/pass_lead.py --depth $$depth $(STRESS_DIR)/tx$$depth/*.log || exit 1; \
	done

# Two ways to take the margin away, each case of which must fail: transmit FIFOs of four entries, where the
# credit for six pairs can never be met and no symbol plays, and a read pointer late enough at eight entries
# that the core side of the credit round trip takes 45 or 48 ns, which must give underflow slots.
STRESS_TX_CHECK_DIR = $(STRESS_DIR)/check_tx

stress-tx-check-cases:
	@rm -rf $(STRESS_TX_CHECK_DIR)/tx4/*.log $(STRESS_TX_CHECK_DIR)/tx8/*.log
	@$(call stress_tx_cases,4,$(STRESS_TX_CASES),$(STRESS_TX_CHECK_DIR)); \
	[ $$pass -eq 0 ] && [ $$fail -gt 0 ] || { echo "transmit FIFOs of 4 entries: a case passed"; exit 1; }; \
	for log in $(STRESS_TX_CHECK_DIR)/tx4/*.log; do \
	    grep -q '^STRESS core_clk period $(STRESS_PERIOD) ns$$' $$log || { echo "$$log: not run at $(STRESS_PERIOD) ns"; exit 1; }; \
	    grep -q -E 'played 0 of [0-9]+ symbols' $$log || { echo "$$log: symbols played at 4 entries"; exit 1; }; \
	done
	@$(call stress_tx_cases,8,tests/tx_stress/check_cases.txt,$(STRESS_TX_CHECK_DIR)); \
	[ $$pass -eq 0 ] && [ $$fail -gt 0 ] || { echo "late read pointer: a case passed"; exit 1; }; \
	while read -r name args <&3; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    grep -q '^STRESS core_clk period $(STRESS_PERIOD) ns$$' $(STRESS_TX_CHECK_DIR)/tx8/$$name.log \
	        || { echo "$$name: not run at $(STRESS_PERIOD) ns"; exit 1; }; \
	    grep -q -E 'sent [1-9][0-9]* underflow slots' $(STRESS_TX_CHECK_DIR)/tx8/$$name.log \
	        || { echo "$$name: no underflow slot"; exit 1; }; \
	done 3< tests/tx_stress/check_cases.txt; \
	echo "every check case fails as expected"

# MARGIN
# The largest value of one plusarg at which a case still passes, found by halving between 0 and a value that
# fails, at each depth. It assumes that a case that passes at some value passes at every smaller one.
STRESS_TX_SWEEP ?= pointer_delay
STRESS_TX_SWEEP_MAX ?= 255
STRESS_TX_MARGIN_CASES ?= $(STRESS_TX_CASES)

stress-tx-margin:
	@bad=0; cases=0; \
	passes() { \
	    log=$(STRESS_DIR)/margin$$1/$$2.$$3.log; \
	    $(call stress_sim,$$log,tx_stress_tb,$(STRESS_DIR)/margin$$1/cache,TX_FIFO_DEPTH=$$1,$(STRESS_TX_SOURCES) \
	        $$4 +$(STRESS_TX_SWEEP)=$$3 +period_ns=$(STRESS_PERIOD_NS)) && grep -q '^STRESS PASS$$' $$log \
	        && grep -q '^STRESS core_clk period $(STRESS_PERIOD) ns$$' $$log; \
	}; \
	for depth in $(STRESS_TX_DEPTHS); do \
	    mkdir -p $(STRESS_DIR)/margin$$depth; \
	    while read -r name args <&3; do \
	        case "$$name" in ''|'#'*) continue ;; esac; \
	        cases=$$((cases + 1)); \
	        low=0; high=$(STRESS_TX_SWEEP_MAX); \
	        if ! passes $$depth $$name $$low "$$args" || passes $$depth $$name $$high "$$args"; then \
	            echo "margin depth $$depth $$name: not bounded between $$low and $$high"; bad=1; continue; \
	        fi; \
	        while [ $$((high - low)) -gt 1 ]; do \
	            value=$$(((low + high) / 2)); \
	            if passes $$depth $$name $$value "$$args"; then low=$$value; else high=$$value; fi; \
	        done; \
	        echo "margin depth $$depth $$name: passes at $(STRESS_TX_SWEEP)=$$low, fails at $$high"; \
	    done 3< $(STRESS_TX_MARGIN_CASES); \
	done; \
	[ $$bad -eq 0 ] && [ $$cases -gt 0 ]

.PHONY: stress-tx stress-tx-check-cases stress-tx-margin

include mk/tx_depth.mk tools/tx_depth.mk
include mk/mutants.mk tools/mutants.mk
