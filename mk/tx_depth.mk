# TRANSMIT DEPTH TRIAL
TX_DEPTH_DIR ?= build/tx_depth
TX_DEPTH_RUNS ?= $(SIM_RUNS)
TX_DEPTH_TABLE := python3 tests/tx_stress/pass_table.py $(TX_DEPTH_DIR)

# The testbench is locked, so the depth is set in a copy of the top, which a copy of the file list names in
# place of the original.
$(TX_DEPTH_DIR)/depth%/files.f: rtl/sennar_fhp.sv rtl/files.f
	@mkdir -p $(@D)
	perl -pe 's/^(\s*parameter int TX_FIFO_DEPTH = )\d+,/$${1}$*,/' rtl/sennar_fhp.sv > $(@D)/sennar_fhp.sv
	grep -q '^ *parameter int TX_FIFO_DEPTH = $*,' $(@D)/sennar_fhp.sv
	sed 's#^rtl/sennar_fhp.sv$$#$(@D)/sennar_fhp.sv#' rtl/files.f > $@.new
	grep -qx '$(@D)/sennar_fhp.sv' $@.new
	mv $@.new $@

# Every bench run at one depth. The table script judges the logs, so a run only records its exit status here.
tx-depth-runs-%: $(TX_DEPTH_DIR)/depth%/files.f $(SIM_DEPS) tests/tx_stress/pass_probe.sv
	@rm -f $(TX_DEPTH_DIR)/depth$*/status.txt
	@for run in $(TX_DEPTH_RUNS); do \
	    log=$(TX_DEPTH_DIR)/depth$*/$$run.log; \
	    plusargs="+$${run//,/ +}"; \
	    $(call tx_depth_sim,$$log,$<,$(TX_DEPTH_DIR)/depth$*/cache,$$plusargs); \
	    status=$$?; \
	    echo "$$run $$status" >> $(TX_DEPTH_DIR)/depth$*/status.txt; \
	    echo "depth $* $$run: exit $$status, $$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)"; \
	done

# At 16 entries every run must pass. At 8 only test=tx_underflow may fail, and only by a symbol that is never
# played and packets counted early.
tx-depth-trial: tx-depth-runs-16 tx-depth-runs-8
	$(TX_DEPTH_TABLE) --depth 16 --depth 8:test=tx_underflow

# The judgement of the trial's logs with the expectations swapped, and of a depth with no runs, must fail.
tx-depth-trial-cases: tx-depth-trial
	@fail=0; \
	for args in "--depth 16:test=tx_underflow --depth 8" "--depth 16 --depth 8" "--depth 16 --depth 4"; do \
	    if $(TX_DEPTH_TABLE) $$args > $(TX_DEPTH_DIR)/case.log 2>&1; then \
	        echo "case $$args: passed, expected to fail"; fail=1; \
	    else \
	        echo "case $$args: fails as expected, $$(grep -m 1 '^problem' $(TX_DEPTH_DIR)/case.log)"; \
	    fi; \
	done; \
	[ $$fail -eq 0 ]

.PHONY: tx-depth-trial tx-depth-trial-cases
