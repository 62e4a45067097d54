# DIRECTED RUNS
# Benches beside the locked testbench, each aimed at one rule. A run passes on rtl/ and must fail on a copy
# of rtl/ with its revert patch, which takes the mend back out. A run is named
# NAME:TOP:BENCH:CASE:REVERT, and the bench prints "DIRECTED case CASE," and ends with DIRECTED PASS or FAIL.
DIRECTED_DIR := build/directed
DIRECTED_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv \
    model/fhp_ref_pkg.sv

DIRECTED_RUNS := \
    seq_clear_no_beat:restart_tb:tests/directed/seq_restart_tb.sv:clear_no_beat:tests/directed/revert_seq_clear.patch \
    seq_clear_in_packet:restart_tb:tests/directed/seq_restart_tb.sv:clear_in_packet:tests/directed/revert_seq_clear.patch \
    seq_wrong_after_restart:restart_tb:tests/directed/seq_restart_tb.sv:wrong_after_restart:tests/directed/revert_seq_clear.patch \
    reset_ports_core_running:reset_ports_tb:tests/directed/reset_ports_tb.sv:core_running:tests/directed/revert_reset_ports.patch \
    reset_ports_clock_stopped:reset_ports_tb:tests/directed/reset_ports_tb.sv:clock_stopped:tests/directed/revert_reset_ports.patch \
    reset_ports_power_up:reset_ports_tb:tests/directed/reset_ports_tb.sv:power_up:tests/directed/revert_reset_ports.patch \
    tx_reset_idle:tx_reset_tb:tests/directed/tx_reset_tb.sv:idle:tests/directed/revert_tx_reset.patch \
    tx_reset_playing:tx_reset_tb:tests/directed/tx_reset_tb.sv:playing:tests/directed/revert_tx_reset.patch \
    tx_reset_release:tx_reset_tb:tests/directed/tx_reset_tb.sv:playing:tests/directed/fault_tx_release.patch \
    elapsed_reset_values:class_time_tb:tests/directed/class_time_tb.sv:elapsed_reset_values:tests/directed/revert_elapsed_width.patch \
    elapsed_long_symbols:class_time_tb:tests/directed/class_time_tb.sv:elapsed_long_symbols:tests/directed/revert_elapsed_width.patch \
    class_pause_late:class_time_tb:tests/directed/class_time_tb.sv:class_pause_late:tests/directed/revert_class_sample.patch \
    class_pause_lock:class_time_tb:tests/directed/class_time_tb.sv:class_pause_lock:tests/directed/revert_class_sample.patch \
    class_lead_edge:class_time_tb:tests/directed/class_time_tb.sv:class_lead_edge:tests/directed/revert_class_sample.patch \
    class_back_to_back:class_time_tb:tests/directed/class_time_tb.sv:class_back_to_back:tests/directed/revert_class_sample.patch

DIRECTED_ONLY ?= $(foreach run,$(DIRECTED_RUNS),$(firstword $(subst :, ,$(run))))
DIRECTED_SELECTED := $(foreach run,$(DIRECTED_RUNS),$(if $(filter $(firstword $(subst :, ,$(run))),$(DIRECTED_ONLY)),$(run)))

# Arguments: the run's fields, file list of the RTL, run folder. Sets verdict and status; the log is
# folder/NAME.log.
define directed_run
	IFS=: read -r name top bench case revert <<< "$(1)"; \
	log=$(3)/$$name.log; \
	$(call directed_sim,$$log,$(3)/cache,$$top,-f $(2) $(DIRECTED_MODELS) $$bench +case=$$case +period_ns=$(CORE_PERIOD_NS)); \
	status=$$?; \
	last=$$(grep -E '^DIRECTED (PASS|FAIL)$$' $$log | tail -1); \
	named=0; grep -q "^DIRECTED case $$case," $$log && named=1
endef

directed:
	@mkdir -p $(DIRECTED_DIR)/rtl
	@pass=0; fail=0; \
	for run in $(DIRECTED_SELECTED); do \
	    $(call directed_run,$$run,rtl/files.f,$(DIRECTED_DIR)/rtl); \
	    if [ $$status -eq 0 ] && [ "$$last" = "DIRECTED PASS" ] && [ $$named -eq 1 ]; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=fail; \
	    fi; \
	    echo "directed $$name: $$verdict, exit $$status, $$(grep -E '^DIRECTED [0-9]+ errors' $$log)"; \
	done; \
	echo "directed runs: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# Each run on its own copy of rtl/ with the revert patch applied. A catch is a run that names its case and
# ends with DIRECTED FAIL; a patch that does not apply, a build error or a run that stops early is not one.
directed-cases:
	@mkdir -p $(DIRECTED_DIR)/cases
	@caught=0; missed=0; \
	for run in $(DIRECTED_SELECTED); do \
	    IFS=: read -r name top bench case revert <<< "$$run"; \
	    copy=$(DIRECTED_DIR)/cases/$$name; \
	    rm -rf $$copy/rtl; mkdir -p $$copy/rtl; \
	    cp $$(cat rtl/files.f) $$copy/rtl/; \
	    sed "s|^rtl/|$$copy/rtl/|" rtl/files.f > $$copy/files.f; \
	    if ! patch -p1 --no-backup-if-mismatch -s -d $$copy < $$revert; then \
	        echo "directed case $$name: $$revert does not apply"; missed=$$((missed + 1)); continue; fi; \
	    $(call directed_run,$$run,$$copy/files.f,$$copy); \
	    if [ "$$last" = "DIRECTED FAIL" ] && [ $$named -eq 1 ]; then \
	        caught=$$((caught + 1)); echo "directed case $$name: fails as it should with $$revert, $$(grep -E '^DIRECTED [0-9]+ errors' $$log)"; \
	    else \
	        missed=$$((missed + 1)); echo "directed case $$name: not caught with $$revert, exit $$status, last line '$$last'"; \
	    fi; \
	done; \
	echo "directed cases: $$caught caught, $$missed missed"; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]

.PHONY: directed directed-cases
