# RELEASE 1.3 POWER RUNS
# As make power-periods: four-state Poppy runs on the routed netlists with the kit's cell models and no cell
# delays, and the power script under laypnr.
POPPY ?= poppy
ECO_POWER_SIM_THREADS ?= 3
ECO_POWER_THREADS ?= 3
ECO_POWER_RUN = $(PNR) -threads $(ECO_POWER_THREADS) -exit

ECO_POWER_SIM = $(POPPY) sim --top sennar_fhp_tb --top workload_window --seed 1 --threads $(ECO_POWER_SIM_THREADS) \
    --timescale 1ns/1ps -Itests/cases
ECO_POWER_BENCH := model/fhp_ref_pkg.sv $(ECO_SRC)/tb/fhp_tb_pkg.sv $(ECO_POWER_DIR)/tb/sennar_fhp_tb.sv \
    tests/power/workload_window.sv
ECO_POWER_SIM_DEPS := $(ECO_POWER_BENCH) $(POWER_MACROS) tb/models/ICGx1_ASAP7_75t_R.sv $(wildcard tests/cases/*.svh)

# Made once before the runs, which go side by side.
eco-power-cells:
	@$(MAKE) --no-print-directory GLS_DIR=$(ECO_POWER_DIR)/gls $(ECO_POWER_DIR)/gls/cells.f > /dev/null

# The RTL run of the same layout finds where the window starts, and the gate-level run counts activity from
# there, or from 0 for the workload. Both must see the window start at the same time, or the netlist did not
# run cycle for cycle with its RTL. Arguments: RTL file list, netlist.
define eco_power_activity
	@mkdir -p $(@D)
	@period=$(ECO_POWER_PERIOD); run=$(notdir $(@D)); \
	$(ECO_POWER_SIM) --cache $(@D)/cache -f $(1) tb/models/ICGx1_ASAP7_75t_R.sv $(POWER_MACROS) $(ECO_POWER_BENCH) \
	    +test=$$run +period_ns=$$period > $(@D)/window.log 2>&1 || { tail -5 $(@D)/window.log; exit 1; }; \
	$(call power_bench_check,$(@D)/window.log,$$period); \
	start=$$(sed -n 's/^POWER WINDOW FROM \([0-9]*\) ps$$/\1/p' $(@D)/window.log); \
	case $$run in workload) from=0 ;; *) from=$$start ;; esac; \
	echo "power $(patsubst $(ECO_POWER_DIR)/%/activity.saif,%,$@): $$run at $$period ns on $(2), activity from $$from ps"; \
	$(ECO_POWER_SIM) --cache $(@D)/cache -nospecify -f $(ECO_POWER_DIR)/gls/cells.f $(POWER_MACROS) $(2) \
	    $(ECO_POWER_BENCH) +test=$$run +period_ns=$$period \
	    --activity $@.new --activity-scope sennar_fhp_tb.dut --activity-from $$from > $(@D)/activity.log 2>&1 \
	    || { tail -5 $(@D)/activity.log; exit 1; }; \
	$(call power_bench_check,$(@D)/activity.log,$$period); \
	if ! grep -q "^POWER WINDOW FROM $$start ps$$" $(@D)/activity.log; then \
	    echo "power $(@D): the netlist's window starts at other than $$start ps"; exit 1; fi; \
	grep -E '^FIGURE' $(@D)/activity.log; \
	mv $@.new $@
endef

$(ECO_POWER_DIR)/1.2/%/activity.saif: $(ECO_POWER_BASE_NETLIST) rtl/files.f $(shell cat rtl/files.f) $(ECO_POWER_SIM_DEPS) \
    | eco-power-cells
	$(call eco_power_activity,rtl/files.f,$(ECO_POWER_BASE_NETLIST))

$(ECO_POWER_DIR)/eco/%/activity.saif: $(ECO_POWER_ECO_NETLIST) $(ECO_SRC)/rtl/files.f $(ECO_POWER_SIM_DEPS) \
    | eco-power-cells
	$(call eco_power_activity,$(ECO_SRC)/rtl/files.f,$(ECO_POWER_ECO_NETLIST))

.PHONY: eco-power-cells
