# RELEASE 1.3 SOURCES
# The frozen RTL and testbench stay as release 1.2 left them. The change is a patch in eco/ that is applied
# to a copy here, and the copy is made again when the checksum of its inputs changes. ECO_PATCHES can drop a
# half of the patch, which the ECO's sign-off fault does.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_COPIED := rtl/files.f $(shell cat rtl/files.f) tb/fhp_tb_pkg.sv tb/sennar_fhp_tb.sv

$(ECO_SRC)/sources.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCHES)'; sha256sum $(ECO_COPIED) $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/rtl/files.f: $(ECO_SRC)/sources.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(shell cat rtl/files.f) $(ECO_SRC)/rtl/
	cp tb/fhp_tb_pkg.sv tb/sennar_fhp_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $@

eco-sources: $(ECO_SRC)/rtl/files.f

.PHONY: eco-sources

# RELEASE 1.3 LAYOUT
# A metal-only change on the routed release 1.2 layout. The pins that leave their nets are found in the base
# database and cut from its wiring, and the router joins the spare gates on M2 to M4. The stage fails if any
# wire or via from V4 up differs from release 1.2.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_BASE := $(ROUTE_DIR)
ECO_LAYERS := M2-M4
ECO_HELD := V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
ECO_RUN = ROUTE_DIR=$(CURDIR)/$(ECO_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_RUN)

$(ECO_LAYOUT)/layout.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ROUTE_RUN) $(ECO_LAYERS) $(ECO_HELD)'; sha256sum $(ECO_BASE)/final.odb $(ECO_BASE)/final.def \
	    eco/patch.tcl eco/cut_pins.tcl eco/prune_wires.py eco/route.tcl eco/masks.py eco/finish.tcl \
	    $(ECO_ROUTE_HOOK) $(ROUTE_COMMON); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/final.odb: SHELL := /bin/bash -o pipefail
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/layout.sum
	@echo "layout stage eco cut"
	@ECO_BASE_DB=$(CURDIR)/$(ECO_BASE)/final.odb ECO_PINS=$(CURDIR)/$(ECO_LAYOUT)/cut_pins.json \
	    $(ECO_RUN) eco/cut_pins.tcl > $(ECO_LAYOUT)/cut_pins.log 2>&1 || { tail -20 $(ECO_LAYOUT)/cut_pins.log; exit 1; }
	python3 eco/prune_wires.py $(ECO_BASE)/final.def $(ECO_LAYOUT)/cut_pins.json $(ECO_LAYOUT)/cut.def \
	    --held $(ECO_HELD) | tee $(ECO_LAYOUT)/cut.log
	@echo "layout stage eco route"
	@ECO_CUT_DEF=$(CURDIR)/$(ECO_LAYOUT)/cut.def ECO_LAYERS=$(ECO_LAYERS) \
	    $(ECO_RUN) eco/route.tcl > $(ECO_LAYOUT)/route.log 2>&1 || { tail -20 $(ECO_LAYOUT)/route.log; exit 1; }
	grep -h "Number of violations" $(ECO_LAYOUT)/route.log | tail -1
	python3 eco/masks.py $(ECO_BASE)/final.def $(ECO_LAYOUT)/route.def --held $(ECO_HELD) \
	    --summary $(ECO_LAYOUT)/masks.json | tee $(ECO_LAYOUT)/masks.log
	@echo "layout stage eco finish"
	@ECO_FINAL_DEF=$(CURDIR)/$(ECO_LAYOUT)/route.def \
	    $(ECO_RUN) eco/finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || { rm -f $@; tail -20 $(ECO_LAYOUT)/finish.log; exit 1; }
	grep -h "^Stage final\|^Antenna\|violations" $(ECO_LAYOUT)/finish.log

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/def_to_gds.py
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(ECO_LAYOUT)/final.def -rd output=$@ \
	    -rd lefs="$(PNR_LEFS)" -rd cells="$(ROUTE_GDS_FILES)" -r flow/def_to_gds.py > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_LAYOUT)/gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT)/gds.log

eco-layout: $(ECO_LAYOUT)/final.gds

.PHONY: eco-layout
