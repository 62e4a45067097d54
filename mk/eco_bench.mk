# ECO DIRECTED RUNS
# The sequence check of release 1.3 on the downlink alone, with DL_ENABLE driven in chosen cycles: a clear
# with no beat, clears that meet a packet between beat 0 and its header check, and a wrong SEQ_ID after a
# restart. Every case must pass on the patched copy and fail on the release 1.2 RTL.
ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_CASES := clear_no_beat clear_in_packet wrong_after_restart
ECO_BENCH_SOURCES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv \
    model/fhp_ref_pkg.sv tests/eco/restart_tb.sv

# Arguments: file list of the RTL, run folder, name. Sets pass and fail. A run passes only when it names its
# case and closes with ECO PASS.
define eco_bench_runs
	pass=0; fail=0; \
	for case in $(ECO_BENCH_CASES); do \
	    log=$(2)/$$case.log; \
	    $(call eco_bench_sim,$$log,$(2)/cache,-f $(1) $(ECO_BENCH_SOURCES) +case=$$case +period_ns=$(CORE_PERIOD_NS)); \
	    status=$$?; \
	    last=$$(grep -E '^ECO (PASS|FAIL)$$' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "ECO PASS" ] && grep -q "^ECO case $$case," $$log; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=fail; \
	    fi; \
	    echo "eco-directed $(3) $$case: $$verdict, exit $$status, $$(grep -E '^ECO [0-9]+ errors' $$log)"; \
	done
endef

eco-directed: $(ECO_SRC)/rtl/files.f
	@mkdir -p $(ECO_BENCH_DIR)/eco
	@$(call eco_bench_runs,$(ECO_SRC)/rtl/files.f,$(ECO_BENCH_DIR)/eco,eco); \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# On the 1.2 RTL every case must end with a wrong DL_SEQERR count.
eco-directed-cases:
	@mkdir -p $(ECO_BENCH_DIR)/rtl_1_2
	@$(call eco_bench_runs,rtl/files.f,$(ECO_BENCH_DIR)/rtl_1_2,1.2); \
	bad=0; \
	for case in $(ECO_BENCH_CASES); do \
	    log=$(ECO_BENCH_DIR)/rtl_1_2/$$case.log; \
	    wrong=$$(grep -c -E '^ECO stream [0-3]: DL_SEQERR [0-9]+, expected [0-9]+, wrong$$' $$log); \
	    if grep -q '^ECO FAIL$$' $$log && [ $$wrong -gt 0 ]; then \
	        echo "case $$case on the 1.2 RTL: fails as expected, $$wrong streams with a wrong DL_SEQERR"; \
	    else \
	        echo "case $$case on the 1.2 RTL: no wrong DL_SEQERR"; bad=1; \
	    fi; \
	done; \
	[ $$bad -eq 0 ] && [ $$pass -eq 0 ]

.PHONY: eco-directed eco-directed-cases
