# GATE-LEVEL SIMULATION INPUTS
GLS_DIR ?= build/gls
GLS_THREADS ?= 4
GLS_SYNTH_NETLIST ?= build/syn/sennar_fhp.synth.v
GLS_PLACED_DEF ?= build/pnr/detail_place.def
GLS_CHAINS ?= build/pnr/scan_chains.txt

# CELL MODELS
# The kit has Verilog for the R cells only. The L and SL copies rename the modules and leave out the
# UDPs, which the R files already define. The copies stay in the build folder.
ASAP7_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_CELL_FILES := $(wildcard $(ASAP7_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

$(GLS_DIR)/cells.f: $(ASAP7_CELL_FILES) mk/gls.mk
	@test -n "$(ASAP7_CELL_FILES)" || { echo "no ASAP7 cell models in $(ASAP7_CELL_DIR)"; exit 1; }
	mkdir -p $(GLS_DIR)/cells
	for file in $(ASAP7_CELL_FILES); do \
	    echo "-v $$file"; \
	    for vt in L SL; do \
	        copy=$(GLS_DIR)/cells/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	        echo "-v $$copy"; \
	    done; \
	done > $@.new
	echo "-v $(ASAP7_CELL_DIR)/empty.v" >> $@.new
	mv $@.new $@

# PLACED NETLIST
$(GLS_DIR)/sennar_fhp.placed.v: $(GLS_PLACED_DEF) scripts/def_netlist.tcl
	mkdir -p $(GLS_DIR)
	DEF_FILE=$< NETLIST_FILE=$@ openroad -exit -no_init -threads $(GLS_THREADS) scripts/def_netlist.tcl \
	    > $@.log 2>&1 || { rm -f $@; tail -20 $@.log; exit 1; }

# BAD INPUTS
# Each copy carries one fault that its check must report: reg_ack left without reset, the counter bank's
# clock gate closed during reset (its enable without the reset term, which is low when nothing counts), and
# one flop taken out of a scan chain.
GLS_FAULT_DIR := $(GLS_DIR)/fault
GLS_FAULT_CHAIN ?= 7

$(GLS_FAULT_DIR)/files.f: rtl/files.f rtl/fhp_regs.sv
	mkdir -p $(GLS_FAULT_DIR)
	perl -0pe 's/(state <= IDLE;\n)\s*reg_ack <= 1.b0;\n/$$1/' rtl/fhp_regs.sv > $(GLS_FAULT_DIR)/fhp_regs.sv
	! cmp -s rtl/fhp_regs.sv $(GLS_FAULT_DIR)/fhp_regs.sv
	sed 's#^rtl/fhp_regs.sv$$#$(GLS_FAULT_DIR)/fhp_regs.sv#' rtl/files.f > $@
	grep -q '^$(GLS_FAULT_DIR)/fhp_regs.sv$$' $@

$(GLS_FAULT_DIR)/gate_closed.v: $(GLS_SYNTH_NETLIST) scripts/netlist_fault.py
	mkdir -p $(GLS_FAULT_DIR)
	python3 scripts/netlist_fault.py tie $< $@ --instance u_counters.u_clock_gate.u_icg --pin ENA --value "1'b0"

$(GLS_FAULT_DIR)/chain_short.v: $(GLS_DIR)/sennar_fhp.placed.v $(GLS_CHAINS) scripts/netlist_fault.py
	mkdir -p $(GLS_FAULT_DIR)
	last=$$(awk '$$1 == "$(GLS_FAULT_CHAIN)" {print $$5}' $(GLS_CHAINS)); \
	test -n "$$last" && python3 scripts/netlist_fault.py bypass $< $@ --instance "$$last"
