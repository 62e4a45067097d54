# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_VT ?= RVT LVT SLVT
SYN_DIR := build/syn
SYN_NETLIST := $(SYN_DIR)/sennar_fhp.synth.v
SYN_INPUTS := tools/synth.tcl rtl/files.f $(shell cat rtl/files.f) $(filter-out %_views.sdc,$(wildcard constraints/*.sdc))

synth: $(SYN_NETLIST)

# The netlist is rebuilt when the checksum of its inputs changes, not their dates.
$(SYN_DIR)/synth.sum: FORCE
	@mkdir -p $(@D)
	@{ echo 'EPC=$(EPC) SYNTH_VT=$(SYNTH_VT)'; sha256sum $(SYN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# EPC is passed only when given on the command line, so the RTL default holds otherwise.
$(SYN_NETLIST): $(SYN_DIR)/synth.sum
	rm -f $@
	mkdir -p $(SYN_DIR)/ref
	SYNTH_VT="$(SYNTH_VT)" $(GATESYN) --run-record $(SYN_DIR)/sennar_fhp.synth.json \
	    tools/synth.tcl rtl/files.f $(SYN_DIR) $(EPC) > $(SYN_DIR)/sennar_fhp.synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(SYN_DIR)/sennar_fhp.synth.log; exit 1; }
	grep -h "FLOW-040" $(SYN_DIR)/sennar_fhp.synth.log

# EQUIVALENCE
# eqcheck refuses a candidate in its working folder and paths through links or with '..', so it runs in the
# real synthesis folder on a copy of the netlist one level down.
EQCHECK ?= eqcheck
EQ_WALL_S ?= 3600
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
    $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
EQ_CLOCKS := core_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3
comma := ,
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

$(SYN_DIR)/eq/synth.yaml: $(SYN_NETLIST) tools/tools.mk
	mkdir -p $(SYN_DIR)/eq
	cp $(SYN_NETLIST) $(SYN_DIR)/eq/sennar_fhp.synth.v
	@{ echo "input_paths:"; \
	  echo "  - ['ref/sennar_fhp.ref.v', 'ref/sennar_fhp.ref.v.boxes']"; \
	  echo "  - ['eq/sennar_fhp.synth.v', 'ref/sennar_fhp.ref.v.boxes']"; \
	  echo "verilog_design1_top: sennar_fhp"; \
	  echo "verilog_design2_top: sennar_fhp"; \
	  echo "liberty_files: $(call yaml_list,$(EQ_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQ_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "hints: ['stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: eq/synth.report.json"; \
	  echo "log_file: eq/synth.log"; \
	} > $@

equiv-synth: $(SYN_DIR)/eq/synth.yaml
	cd $(realpath $(SYN_DIR)) && $(EQCHECK) --config eq/synth.yaml > eq/synth.out 2>&1; \
	    status=$$?; tail -1 eq/synth.out; exit $$status

# PLACED NETLIST
# The layout adds scan flops and stitches the chains to scan_out, which the RTL ties low. The check holds
# scan_en low and compares the rest, with scan_out taken off the reference and off a copy of the netlist.
PLACED_NETLIST ?= build/pnr/sennar_fhp.placed.v
DROP_SCAN_OUT := s/(module\s+sennar_fhp\s*\((?:(?!\);).)*?)\bscan_out\b\s*,\s*/$$1/s; \
    s/(module\s+sennar_fhp\s*\((?:(?!\);).)*?)\s*,\s*\bscan_out\b(\s*\);)/$$1$$2/s; \
    s/\boutput(\s+\[15:0\]\s+scan_out\s*;)/wire$$1/

$(SYN_DIR)/ref_scan/sennar_fhp.ref.v: $(SYN_NETLIST)
	mkdir -p $(@D)
	$(GATESYN) ref --top sennar_fhp --unit-per-file $(if $(EPC),-G EPC=$(EPC)) $(addprefix --lib ,$(EQ_LIBS)) \
	    --remove-port scan_out --findings $@.findings -o $@ $(shell cat rtl/files.f) > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

$(SYN_DIR)/eq/placed.yaml: $(PLACED_NETLIST) $(SYN_DIR)/ref_scan/sennar_fhp.ref.v tools/tools.mk
	mkdir -p $(SYN_DIR)/eq
	perl -0pe '$(DROP_SCAN_OUT)' \
	    $(PLACED_NETLIST) > $(SYN_DIR)/eq/sennar_fhp.placed.v
	@{ echo "input_paths:"; \
	  echo "  - ['ref_scan/sennar_fhp.ref.v', 'ref_scan/sennar_fhp.ref.v.boxes']"; \
	  echo "  - ['eq/sennar_fhp.placed.v', 'ref_scan/sennar_fhp.ref.v.boxes']"; \
	  echo "verilog_design1_top: sennar_fhp"; \
	  echo "verilog_design2_top: sennar_fhp"; \
	  echo "liberty_files: $(call yaml_list,$(EQ_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQ_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: eq/placed.report.json"; \
	  echo "log_file: eq/placed.log"; \
	} > $@

equiv-placed: $(SYN_DIR)/eq/placed.yaml
	cd $(realpath $(SYN_DIR)) && $(EQCHECK) --config eq/placed.yaml > eq/placed.out 2>&1; \
	    status=$$?; tail -1 eq/placed.out; exit $$status

.PHONY: synth equiv-synth equiv-placed FORCE
