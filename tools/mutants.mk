# MUTANT EQUIVALENCE
# gatesyn writes the original module as the reference and builds the mutated copy from the same file list, and
# eqcheck compares the two from a reset of two cycles, with registers free and every later reset allowed.
# eqcheck refuses paths through links and inputs in its working folder, so each check runs in the real folder
# with the inputs one level down. Its exit status becomes a word in the status file: proved (0), differs (1)
# or open (anything else, an answer out of budget included).
MUTANT_THREADS ?= 4
MUTANT_WALL_S ?= 1800
MUTANT_LIBS := $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
    $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib

# Arguments: mutant, folder, sources.
define mutant_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "mutant $(1): reference of $(call proof_top,$(1)), netlist of $(call proof_mutant_top,$(1))"
	@$(GATESYN) ref --top $(call proof_top,$(1)) --ignore-assertions $(addprefix --lib ,$(MUTANT_LIBS)) \
	    -o $(2)/in/original.v $(3) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	@$(GATESYN) --top $(call proof_mutant_top,$(1)) $(addprefix -G ,$(call proof_mutant_params,$(1))) \
	    --ignore-assertions --same-polarity --threads $(MUTANT_THREADS) $(addprefix --lib ,$(MUTANT_LIBS)) \
	    -o $(2)/in/mutant.v $(3) > $(2)/synth.log 2>&1 || { tail -5 $(2)/synth.log; exit 1; }
	@grep -q 'PROOF-001.*proved' $(2)/synth.log || { echo "mutant $(1): netlist not proved against its RTL"; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/original.v', 'in/original.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/original.v.boxes']"; \
	  echo "verilog_design1_top: $(call proof_top,$(1))"; \
	  echo "verilog_design2_top: $(call proof_mutant_top,$(1))"; \
	  echo "liberty_files: $(call yaml_list,$(MUTANT_LIBS))"; \
	  echo "mode: reset"; \
	  echo "registers: free"; \
	  echo "reset: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(addsuffix =0,$(call proof_resets,$(1)))))}"; \
	  echo "reset_cycles: 2"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(call proof_clocks,$(1)))"; \
	  $(if $(word 2,$(call proof_clocks,$(1))),echo "control_rule: off";) \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "report_json: eqcheck.report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(2)/job.yaml
	@cd "$$(realpath $(2))" || exit 1; \
	    start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    case $$? in 0) word=proved ;; 1) word=differs ;; *) word=open ;; esac; \
	    echo "$$word $$(( $$(date +%s) - start ))" > status; \
	    echo "mutant $(1): $$(grep -m 1 -o 'Verdict: .*' eqcheck.out || echo 'no verdict')"
endef
