# RELEASE 1.3 SYNTHESIS
# The patched copy of the RTL, synthesized by the same script as release 1.2's, is the reference that
# sign-off's equivalence check holds the changed layout to. It is never placed.
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_SYN_NETLIST := $(ECO_SYN_DIR)/sennar_fhp.synth.v

$(ECO_SYN_DIR)/synth.sum: $(ECO_SRC)/rtl/files.f FORCE
	@mkdir -p $(@D)
	@{ echo 'SYNTH_VT=$(SYNTH_VT)'; sha256sum tools/synth.tcl $(ECO_SRC)/rtl/files.f $(shell cat rtl/files.f | \
	    sed 's|^rtl/|$(ECO_SRC)/rtl/|') $(filter-out %_views.sdc,$(wildcard constraints/*.sdc)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYN_NETLIST): $(ECO_SYN_DIR)/synth.sum
	rm -f $@
	mkdir -p $(ECO_SYN_DIR)/ref
	SYNTH_VT="$(SYNTH_VT)" $(GATESYN) --run-record $(ECO_SYN_DIR)/sennar_fhp.synth.json \
	    tools/synth.tcl $(ECO_SRC)/rtl/files.f $(ECO_SYN_DIR) > $(ECO_SYN_DIR)/sennar_fhp.synth.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_SYN_DIR)/sennar_fhp.synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_SYN_DIR)/sennar_fhp.synth.log

eco-synth: $(ECO_SYN_NETLIST)

.PHONY: eco-synth
