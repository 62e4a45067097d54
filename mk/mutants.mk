# MUTANT SURVIVORS
# A survivor of the mutant check is applied to a copy of its module, which a copy of the parent instantiates at
# the mutated instance alone. Each survivor is then killed by a stress case, proved to change no output, or
# listed with a reason and run through the stress cases to show that simulation does not see it.
MUTANT_DIR ?= build/mutants
MUTANT_KILLED := 11
MUTANT_EQUIVALENT := 2 16 109
MUTANT_MITERS := 103 106
MUTANT_LISTED := 19
MUTANT_PROOF_CASES := x2 x16 x109 x103 x106

$(MUTANT_DIR)/m%/files.f: scripts/mutant_copy.py rtl/files.f $(shell cat rtl/files.f)
	@python3 scripts/mutant_copy.py $* $(@D)

# The stress watches are bound to modules by name, so the renamed module gets the binds of its original.
$(MUTANT_DIR)/m%/stress.f: $(MUTANT_DIR)/m%/files.f tests/stress/stress_watch.sv
	@module=$$(basename $(@D)/*_mutant.sv _mutant.sv); \
	sed -n "s/^bind $$module /bind $${module}_mutant /p" tests/stress/stress_watch.sv > $(@D)/binds.sv
	@{ cat $<; echo $(@D)/binds.sv; } > $@

# KILLED
# The credit cases must pass on the RTL and fail on the mutated copy, every case by underflow slots.
MUTANT_CREDIT_CASES := tests/tx_stress/credit_cases.txt

mutant-kill-%: $(MUTANT_DIR)/m%/stress.f
	@$(MAKE) --no-print-directory stress-tx STRESS_TX_DEPTHS=16 STRESS_TX_CASES=$(MUTANT_CREDIT_CASES) \
	    STRESS_DIR=$(MUTANT_DIR)/rtl
	@rm -f $(MUTANT_DIR)/m$*/tx16/*.log
	@if $(MAKE) --no-print-directory stress-tx STRESS_RTL=$< STRESS_TX_DEPTHS=16 \
	        STRESS_TX_CASES=$(MUTANT_CREDIT_CASES) STRESS_DIR=$(MUTANT_DIR)/m$*; then \
	    echo "mutant $*: the credit cases passed, expected to fail"; exit 1; \
	fi; \
	while read -r name args <&3; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    grep -q -E 'sent [1-9][0-9]* underflow slots' $(MUTANT_DIR)/m$*/tx16/$$name.log \
	        || { echo "mutant $*: case $$name failed without an underflow slot"; exit 1; }; \
	done 3< $(MUTANT_CREDIT_CASES); \
	echo "mutant $*: killed by every credit case"

# PROVED BY THE EQUIVALENCE CHECK
# The module, its clocks and its resets. A change that a proof must report shares the settings of its survivor.
# Mutant 109 changes the playout's transmit data only in cycles that do not write it, so the check compares
# the data through a wrapper that shows it only while it is written, as the FIFO takes it.
PROOF_TOP_2 := fhp_tx_lane
PROOF_CLOCKS_2 := tx_clk
PROOF_RESETS_2 := tx_rst_n
PROOF_TOP_16 := fhp_pulse_sync
PROOF_CLOCKS_16 := src_clk dst_clk
PROOF_RESETS_16 := src_rst_n dst_rst_n
PROOF_TOP_109 := playout_written
PROOF_MUTANT_TOP_109 := playout_written
PROOF_MUTANT_PARAMS_109 := MUTANT=1
PROOF_SOURCES_109 := tests/mutants/playout_written.sv
PROOF_CLOCKS_109 := clk
PROOF_RESETS_109 := rst_n

survivor_of = $(patsubst x%,%,$(1))
proof_top = $(PROOF_TOP_$(call survivor_of,$(1)))
proof_mutant_top = $(or $(PROOF_MUTANT_TOP_$(call survivor_of,$(1))),$(call proof_top,$(1))_mutant)
proof_mutant_params = $(PROOF_MUTANT_PARAMS_$(call survivor_of,$(1)))
proof_clocks = $(PROOF_CLOCKS_$(call survivor_of,$(1)))
proof_resets = $(PROOF_RESETS_$(call survivor_of,$(1)))

$(MUTANT_DIR)/m%/equivalence/status: $(MUTANT_DIR)/m%/files.f tests/mutants/playout_written.sv mk/mutants.mk \
        tools/mutants.mk
	@test -n "$(call proof_top,$*)" || { echo "mutant $*: no proof settings"; exit 1; }
	@{ cat $<; echo $(PROOF_SOURCES_$(call survivor_of,$*)); } > $(@D).f
	$(call mutant_equivalence,$*,$(@D),-f $(@D).f)

# PROVED BY A MITER
# The equivalence check found no relation between the registers of mutants 103 and 106 within its budget. A
# miter of the module and its mutated copy, both starting from zeros with every input free, is proved by
# property-directed reachability instead. The playout's clock gate passes the plain clock there, and the
# reorder miter compares the macro pins as the macros use them.
MITER_TOP_103 := miter_playout
MITER_MODULE_103 := fhp_playout
MITER_SOURCES_103 := rtl/fhp_pkg.sv tests/mutants/clock_gate_plain.sv rtl/fhp_playout.sv tests/mutants/miter_playout.sv
MITER_TOP_106 := miter_reorder
MITER_MODULE_106 := fhp_reorder_buf
MITER_SOURCES_106 := rtl/fhp_pkg.sv rtl/fhp_sram_2048x39.sv rtl/fhp_reorder_buf.sv tests/mutants/miter_reorder.sv
MITER_TIMEOUT_S ?= 3600
SBY ?= sby

miter_setting = $(MITER_$(1)_$(call survivor_of,$(2)))

# The assertions of the modules themselves are removed, so that only the miter's comparison is proved. The
# status file holds proved, differs or open (an error or the time limit) and the seconds taken.
$(MUTANT_DIR)/m%/miter/status: $(MUTANT_DIR)/m%/files.f tests/mutants/miter_playout.sv tests/mutants/miter_reorder.sv \
        tests/mutants/clock_gate_plain.sv mk/mutants.mk
	@test -n "$(call miter_setting,TOP,$*)" || { echo "mutant $*: no miter settings"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@sources="$(call miter_setting,SOURCES,$*) $(@D)/../$(call miter_setting,MODULE,$*)_mutant.sv"; \
	{ echo "[options]"; \
	  echo "mode prove"; \
	  echo "timeout $(MITER_TIMEOUT_S)"; \
	  echo; \
	  echo "[engines]"; \
	  echo "abc pdr"; \
	  echo; \
	  echo "[script]"; \
	  echo "read_slang --top $(call miter_setting,TOP,$*) $$(for f in $$sources; do printf '%s ' $$(basename $$f); done)"; \
	  echo "chformal -remove a:src=fhp_*"; \
	  echo "prep -top $(call miter_setting,TOP,$*)"; \
	  echo "setundef -init -zero"; \
	  echo "opt -full"; \
	  echo "opt_clean"; \
	  echo; \
	  echo "[files]"; \
	  for f in $$sources; do realpath $$f; done; \
	} > $(@D)/miter.sby
	@echo "mutant $*: miter $(call miter_setting,TOP,$*)"
	@cd $(@D) || exit 1; \
	    start=$$(date +%s); $(SBY) -f miter.sby > sby.log 2>&1; \
	    case $$? in 0) word=proved ;; 2) word=differs ;; *) word=open ;; esac; \
	    echo "$$word $$(( $$(date +%s) - start ))" > status; \
	    echo "mutant $*: $$(grep -E 'summary: +(engine_0|failed assertion)' sby.log | sed 's/.*summary: *//' | paste -s -d ' ')"

# VERDICTS
# Arguments: mutant list with the status file of each, expected word.
define mutant_verdicts
	@bad=0; \
	for item in $(1); do \
	    mutant=$${item%%:*}; file=$(MUTANT_DIR)/m$$mutant/$${item#*:}/status; \
	    read -r word seconds < $$file || word=missing; \
	    if [ "$$word" = $(2) ]; then note=""; else note=", expected $(2)"; bad=1; fi; \
	    echo "mutant $$mutant: $$word in $${seconds:-no} s$$note"; \
	done; \
	[ $$bad -eq 0 ]
endef

mutant_items = $(foreach mutant,$(1),$(mutant):$(if $(call miter_setting,TOP,$(mutant)),miter,equivalence))
mutant_status = $(foreach item,$(call mutant_items,$(1)),$(MUTANT_DIR)/m$(firstword $(subst :, ,$(item)))/$(lastword $(subst :, ,$(item)))/status)

mutant-proofs: $(call mutant_status,$(MUTANT_EQUIVALENT) $(MUTANT_MITERS))
	$(call mutant_verdicts,$(call mutant_items,$(MUTANT_EQUIVALENT) $(MUTANT_MITERS)),proved)

mutant-proof-cases: $(call mutant_status,$(MUTANT_PROOF_CASES))
	$(call mutant_verdicts,$(call mutant_items,$(MUTANT_PROOF_CASES)),differs)

# LISTED
# Every transmit stress case at 16 entries must pass on the mutated copy.
mutant-listed-%: $(MUTANT_DIR)/m%/stress.f
	@$(MAKE) --no-print-directory stress-tx STRESS_RTL=$< STRESS_TX_DEPTHS=16 STRESS_DIR=$(MUTANT_DIR)/m$*

mutant-survivors: $(addprefix mutant-kill-,$(MUTANT_KILLED)) mutant-proofs mutant-proof-cases \
        $(addprefix mutant-listed-,$(MUTANT_LISTED))
	@echo "mutant survivors: $(words $(MUTANT_KILLED)) killed, $(words $(MUTANT_EQUIVALENT) $(MUTANT_MITERS)) proved," \
	    "$(words $(MUTANT_LISTED)) listed"

.PHONY: mutant-survivors mutant-proofs mutant-proof-cases
.PRECIOUS: $(MUTANT_DIR)/m%/files.f $(MUTANT_DIR)/m%/stress.f $(MUTANT_DIR)/m%/equivalence/status $(MUTANT_DIR)/m%/miter/status
