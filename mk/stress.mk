# RECEIVE FIFO STRESS
STRESS_DIR ?= build/stress
STRESS_RTL ?= rtl/files.f
STRESS_CASES ?= tests/stress/cases.txt
STRESS_LIMIT ?= 12
STRESS_SOURCES := -f $(STRESS_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv \
    tb/models/fakeram_256x64.sv tests/stress/stress_watch.sv tests/stress/stress_tb.sv

# A case passes when the simulator exits 0 and the bench closes with STRESS PASS. A case that stops before
# that line fails, and so does a case list with no cases in it.
stress:
	@mkdir -p $(STRESS_DIR)
	@pass=0; fail=0; worst=0; \
	while read -r name args <&3; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    log=$(STRESS_DIR)/$$name.log; \
	    $(call stress_sim,$$log,$(STRESS_SOURCES) $$args +occupancy_limit=$(STRESS_LIMIT)); \
	    status=$$?; \
	    last=$$(grep -E '^STRESS (PASS|FAIL)$$' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "STRESS PASS" ]; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=fail; \
	    fi; \
	    occupancy=$$(sed -n 's/^STRESS receive FIFO occupancy \([0-9]*\),.*/\1/p' $$log); \
	    if [ -n "$$occupancy" ] && [ $$occupancy -gt $$worst ]; then worst=$$occupancy; fi; \
	    echo "stress $$name: $$verdict, exit $$status, occupancy $${occupancy:-none}"; \
	    grep -m 3 -E 'element lost|overran|above the limit|delivered' $$log; \
	done 3< $(STRESS_CASES); \
	echo "worst receive FIFO occupancy $$worst of limit $(STRESS_LIMIT)"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

.PHONY: stress
