# GATE-LEVEL AND FOUR-STATE SIMULATION
POPPY ?= poppy
GLS_DIR ?= build/gls
GLS_THREADS ?= 4
GLS_SEED ?= 1
GLS_SYNTH_NETLIST ?= build/syn/sennar_fhp.synth.v
GLS_CHAINS ?= build/pnr/scan_chains.txt
GLS_FAULT_DIR := $(GLS_DIR)/fault

GLS_MACROS := tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
GLS_RTL := -f rtl/files.f tb/models/ICGx1_ASAP7_75t_R.sv $(GLS_MACROS)
GLS_GATES := -nospecify -f $(GLS_DIR)/cells.f $(GLS_MACROS)
GLS_RESET_TB := tests/gls/reset_x_tb.sv
GLS_SCAN_TB := tests/gls/scan_flush_tb.sv +chains=$(GLS_CHAINS)

# A verdict needs both the exit status and the bench's own closing line, so that a run which stops before
# its checks (a compile error, a crash, a missing file) is reported as broken and never as a pass or as
# the expected failure of a bad input.
# Arguments: run name, top, sources and options, closing-line prefix, expected verdict (pass or fail).
define gls_run
	@mkdir -p $(GLS_DIR)
	@start=$$(date +%s); \
	$(POPPY) sim --top $(2) --seed $(GLS_SEED) --threads $(GLS_THREADS) --cache $(GLS_DIR)/cache $(3) \
	    > $(GLS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -Eq '^$(4) 0 failed$$' $(GLS_DIR)/$(1).log; then verdict=pass; \
	elif [ $$status -ne 0 ] && grep -Eq '^$(4) [1-9][0-9]* failed$$' $(GLS_DIR)/$(1).log; then verdict=fail; \
	else verdict=broken; fi; \
	echo "gls $(1): $$verdict, expected $(5), $$seconds s, $$(grep -E '^$(4) [0-9]+ failed$$' $(GLS_DIR)/$(1).log)"; \
	[ $$verdict = $(5) ]
endef

GLS_RESET_LINE := reset_x: [0-9]+ checks,
GLS_SCAN_LINE := scan_flush: [0-9]+ passed,

gls-reset-rtl:
	$(call gls_run,reset_rtl,reset_x_tb,$(GLS_RTL) $(GLS_RESET_TB),$(GLS_RESET_LINE),pass)

gls-reset-synth: $(GLS_DIR)/cells.f $(GLS_SYNTH_NETLIST)
	$(call gls_run,reset_synth,reset_x_tb,$(GLS_GATES) $(GLS_SYNTH_NETLIST) $(GLS_RESET_TB),$(GLS_RESET_LINE),pass)

gls-reset-placed: $(GLS_DIR)/cells.f $(GLS_DIR)/sennar_fhp.placed.v
	$(call gls_run,reset_placed,reset_x_tb,$(GLS_GATES) $(GLS_DIR)/sennar_fhp.placed.v $(GLS_RESET_TB),$(GLS_RESET_LINE),pass)

gls-scan: $(GLS_DIR)/cells.f $(GLS_DIR)/sennar_fhp.placed.v $(GLS_CHAINS)
	$(call gls_run,scan_flush,scan_flush_tb,$(GLS_GATES) $(GLS_DIR)/sennar_fhp.placed.v $(GLS_SCAN_TB),$(GLS_SCAN_LINE),pass)

# LATE CLOCKS
# The transmit and receive clocks start only after their resets are released. Each side of a crossing
# handshake then reads flops of the other side that have never been clocked, and from all-unknown flops
# the gates stay unknown for good (gls-reset-late-x fails so). The netlists therefore start from random
# flop states, one run per seed, as silicon does. Note that a flop without reset then shows as a wrong
# value, not as an unknown one.
GLS_LATE_SEEDS ?= 1 2 3

gls-reset-late-rtl:
	$(call gls_run,reset_late_rtl,reset_x_tb,$(GLS_RTL) $(GLS_RESET_TB) +late_clocks,$(GLS_RESET_LINE),pass)

gls-reset-late-synth-%: $(GLS_DIR)/cells.f $(GLS_SYNTH_NETLIST)
	$(call gls_run,reset_late_synth_$*,reset_x_tb,-initreg random:$* $(GLS_GATES) $(GLS_SYNTH_NETLIST) $(GLS_RESET_TB) +late_clocks,$(GLS_RESET_LINE),pass)

gls-reset-late-placed-%: $(GLS_DIR)/cells.f $(GLS_DIR)/sennar_fhp.placed.v
	$(call gls_run,reset_late_placed_$*,reset_x_tb,-initreg random:$* $(GLS_GATES) $(GLS_DIR)/sennar_fhp.placed.v $(GLS_RESET_TB) +late_clocks,$(GLS_RESET_LINE),pass)

gls-reset-late-x: $(GLS_DIR)/cells.f $(GLS_SYNTH_NETLIST)
	$(call gls_run,reset_late_x,reset_x_tb,$(GLS_GATES) $(GLS_SYNTH_NETLIST) $(GLS_RESET_TB) +late_clocks,$(GLS_RESET_LINE),pass)

gls-reset: gls-reset-rtl gls-reset-synth gls-reset-placed
gls-reset-late: gls-reset-late-rtl $(addprefix gls-reset-late-synth-,$(GLS_LATE_SEEDS)) \
    $(addprefix gls-reset-late-placed-,$(GLS_LATE_SEEDS))
gls: gls-reset gls-reset-late gls-scan

# BAD INPUTS
gls-faults: $(GLS_DIR)/cells.f $(GLS_FAULT_DIR)/files.f $(GLS_FAULT_DIR)/gate_closed.v $(GLS_FAULT_DIR)/chain_short.v
	$(call gls_run,fault_reset_rtl,reset_x_tb,-f $(GLS_FAULT_DIR)/files.f tb/models/ICGx1_ASAP7_75t_R.sv $(GLS_MACROS) $(GLS_RESET_TB),$(GLS_RESET_LINE),fail)
	$(call gls_run,fault_reset_synth,reset_x_tb,$(GLS_GATES) $(GLS_FAULT_DIR)/gate_closed.v $(GLS_RESET_TB),$(GLS_RESET_LINE),fail)
	$(call gls_run,fault_scan_flush,scan_flush_tb,$(GLS_GATES) $(GLS_FAULT_DIR)/chain_short.v $(GLS_SCAN_TB),$(GLS_SCAN_LINE),fail)

.PHONY: gls gls-reset gls-reset-late gls-reset-rtl gls-reset-synth gls-reset-placed gls-reset-late-rtl \
    gls-reset-late-x gls-scan gls-faults
