# POWER RUNS
# The workload runs four-state in Poppy on the routed netlist with the kit's cell models and no cell delays,
# and the power script runs under laypnr.
POPPY ?= poppy
POWER_SIM_THREADS ?= 4
POWER_THREADS ?= 4
POWER_RUN = $(PNR) -threads $(POWER_THREADS) -exit

POWER_SIM = $(POPPY) sim --top sennar_fhp_tb --top workload_window --seed 1 --threads $(POWER_SIM_THREADS) \
    --timescale 1ns/1ps -Itests/cases
POWER_MACROS := tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
POWER_BENCH := model/fhp_ref_pkg.sv tb/fhp_tb_pkg.sv tb/sennar_fhp_tb.sv tests/power/workload_window.sv
POWER_RTL := -f rtl/files.f tb/models/ICGx1_ASAP7_75t_R.sv $(POWER_MACROS)
POWER_GATES := -nospecify -f $(POWER_DIR)/gls/cells.f $(POWER_MACROS) $(POWER_NETLIST)

# A run passes when it exits 0, ends on BENCH PASS, reports the period it was given and prints the start of
# the measured window. Arguments: log, period in ns.
define power_bench_check
	given=$$(sed -n 's/.*core_clk \([0-9.]*\) ns requested.*/\1/p' $(1) | head -1); \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1)" != "BENCH PASS" ] || grep -q '%Error' $(1) || \
	    ! awk -v a="$$given" -v b=$(2) 'BEGIN { exit !(a != "" && a - b < 1e-6 && b - a < 1e-6) }' || \
	    ! grep -Eq '^POWER WINDOW FROM [0-9]+ ps$$' $(1); then \
	    echo "$(1): the workload did not pass at $(2) ns"; tail -5 $(1); exit 1; \
	fi
endef

# The RTL run finds where the measured window starts, and the gate-level run counts activity from there to
# the end (a folder ending in -run counts the whole run, as sign-off does). Both must see the window start
# at the same time, or the netlist did not run cycle for cycle with the RTL.
$(POWER_DIR)/%/activity.saif: $(POWER_NETLIST) $(POWER_SIM_DEPS)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory GLS_DIR=$(POWER_DIR)/gls $(POWER_DIR)/gls/cells.f > /dev/null
	@period=$*; period=$${period%-run}; \
	$(POWER_SIM) --cache $(@D)/cache $(POWER_RTL) $(POWER_BENCH) +test=workload +period_ns=$$period \
	    > $(@D)/window.log 2>&1 || { tail -5 $(@D)/window.log; exit 1; }; \
	$(call power_bench_check,$(@D)/window.log,$$period); \
	start=$$(sed -n 's/^POWER WINDOW FROM \([0-9]*\) ps$$/\1/p' $(@D)/window.log); \
	case $* in *-run) from=0 ;; *) from=$$start ;; esac; \
	echo "power $*: workload at $$period ns on the routed netlist, activity from $$from ps"; \
	$(POWER_SIM) --cache $(@D)/cache $(POWER_GATES) $(POWER_BENCH) +test=workload +period_ns=$$period \
	    --activity $@.new --activity-scope sennar_fhp_tb.dut --activity-from $$from > $(@D)/activity.log 2>&1 \
	    || { tail -5 $(@D)/activity.log; exit 1; }; \
	$(call power_bench_check,$(@D)/activity.log,$$period); \
	if ! grep -q "^POWER WINDOW FROM $$start ps$$" $(@D)/activity.log; then \
	    echo "power $*: the netlist's window starts at other than $$start ps"; exit 1; fi; \
	grep -E '^FIGURE' $(@D)/activity.log; \
	mv $@.new $@
