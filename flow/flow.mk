# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own. A stage is run again when the checksum
# of its inputs changes: its script, the settings, the constraints, the hooks, the command that runs it, and
# the database or netlist that it starts from.
PNR_DIR := build/pnr
PNR_NETLIST ?= build/syn/sennar_fhp.synth.v
PNR_SDC := constraints/sennar_fhp_func.sdc
PNR_STAGES := floorplan pdn scan_swap place scan_stitch detail_place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram_256x64.lef)

pnr_start_floorplan := $(PNR_NETLIST)
pnr_start_pdn := $(PNR_DIR)/floorplan.odb
pnr_start_scan_swap := $(PNR_DIR)/pdn.odb
pnr_start_place := $(PNR_DIR)/scan_swap.odb
pnr_start_scan_stitch := $(PNR_DIR)/place.odb
pnr_start_detail_place := $(PNR_DIR)/scan_stitch.odb
pnr_extra_floorplan := flow/pin_order.tcl flow/pin_places.tcl

$(foreach stage,$(PNR_STAGES),$(eval $(PNR_DIR)/$(stage).sum: $(pnr_start_$(stage))))

$(PNR_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR_STAGE)'; sha256sum flow/settings.tcl flow/$*.tcl $(filter-out %_views.sdc,$(wildcard constraints/*.sdc)) \
	    $(PNR_HOOK_FILES) $(pnr_extra_$*) $(pnr_start_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sum
	@echo "layout stage $*"
	@NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(PNR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_STAGE) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/$*.log; exit 1; }

.SECONDARY:
.PHONY: FORCE pnr-place pnr pnr-check pnr-check-cases pnr-early pnr-picture

# Global placement with the chains stitched, and then repair and legal placement.
pnr-place: $(PNR_DIR)/scan_stitch.odb
pnr: $(PNR_DIR)/detail_place.odb

# CHECKS
PNR_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(addprefix --lef ,$(PNR_LEFS)) \
    --floorplan $(PNR_DIR)/floorplan.def --pin-order flow/pin_order.tcl
PNR_CHECK_TRACKS = python3 scripts/check_reserved_tracks.py $(addprefix --lef ,$(PNR_LEFS))

pnr-check: $(PNR_DIR)/detail_place.odb
	$(PNR_CHECK_FLOORPLAN) --settings flow/settings.tcl $(PNR_DIR)/detail_place.def
	$(PNR_CHECK_TRACKS) $(PNR_DIR)/detail_place.def

# Both checks on bad inputs: the clean reserved-track case passes and every other case fails.
pnr-check-cases: $(PNR_DIR)/detail_place.odb
	@mkdir -p $(PNR_DIR)/cases
	@sed -e '/g_macro\\\[1\\\]\.u_sram\.u_macro fakeram7_2048x39/ s/) FS ;/) N ;/' \
	    $(PNR_DIR)/detail_place.def > $(PNR_DIR)/cases/turned_macro.def
	@sed -e 's/^set target_utilization .*/set target_utilization 0.50/' flow/settings.tcl > $(PNR_DIR)/cases/settings.tcl
	@sed -e 's/{dl_axis_tdata\[0\]}/{SWAP}/; s/{dl_axis_tdata\[3\]}/{dl_axis_tdata[0]}/; s/{SWAP}/{dl_axis_tdata[3]}/' \
	    flow/pin_order.tcl > $(PNR_DIR)/cases/pin_order.tcl
	@failed=0; \
	$(PNR_CHECK_TRACKS) tests/cases/reserved_tracks_clean.def > /dev/null \
	    || { echo "reserved_tracks_clean.def: expected a pass"; failed=1; }; \
	for case in wire supply pin via unblocked; do \
	    if $(PNR_CHECK_TRACKS) tests/cases/reserved_tracks_$$case.def > /dev/null; then \
	        echo "reserved_tracks_$$case.def: expected a failure"; failed=1; \
	    fi; \
	done; \
	if $(PNR_CHECK_FLOORPLAN) --settings flow/settings.tcl $(PNR_DIR)/cases/turned_macro.def > /dev/null; then \
	    echo "turned macro: expected a failure"; failed=1; \
	fi; \
	if $(PNR_CHECK_FLOORPLAN) --settings $(PNR_DIR)/cases/settings.tcl $(PNR_DIR)/detail_place.def > /dev/null; then \
	    echo "utilization setting: expected a failure"; failed=1; \
	fi; \
	if $(PNR_CHECK_FLOORPLAN) --settings flow/settings.tcl --pin-order $(PNR_DIR)/cases/pin_order.tcl \
	    $(PNR_DIR)/detail_place.def > /dev/null; then \
	    echo "pin order: expected a failure"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] && echo "layout checks: the clean case passes and 8 bad cases fail"

pnr-early: $(PNR_DIR)/detail_place.odb
	signoff run signoff/sennar_fhp.toml --early $(PNR_DIR)/detail_place.def

pnr-picture: $(PNR_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/detail_place.def PICTURE_PNG=$(PNR_DIR)/layout.png \
	    RESULTS_DIR=$(PNR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
