# LANE CELLS
# Every pin of a lane must reach its flops through the same cells: the transmit pins back through the output
# buffer, the reset gate and the XOR, the receive pins forward to their capture flops. The gate's reset input
# is shown as the transmit reset and not traced further. The check reads the routed layout.
# LANE_CELLS_DEF names another DEF instead, which is read as it stands and builds nothing.
LANE_CELLS_DEF ?=
LANE_CELLS_DIR ?= $(ROUTE_DIR)
LANE_CELLS_LAYOUT = $(or $(LANE_CELLS_DEF),$(ROUTE_DIR)/final.def)
LANE_CELLS_NEEDS := $(or $(LANE_CELLS_DEF),$(ROUTE_DIR)/final.odb)
LANE_CELLS_LIBS = $(wildcard $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
LANE_CELLS = python3 scripts/check_lane_cells.py $(addprefix --lef ,$(PNR_LEFS)) \
    $(addprefix --liberty ,$(LANE_CELLS_LIBS))

lane-cells-check: $(LANE_CELLS_NEEDS)
	@mkdir -p $(LANE_CELLS_DIR)
	@$(LANE_CELLS) $(LANE_CELLS_LAYOUT) | tee $(LANE_CELLS_DIR)/lane_cells.txt; exit $${PIPESTATUS[0]}

# Damaged copies, one at a time: the XOR of tx_fclk0 made an XNOR, the reset gate of tx_d1[3] one drive up,
# an inverter master on the first cell after rx_d1[2], the output buffer of tx_d2[1] one drive up, and the pin
# tx_d3[0] left out. The first four must fail and the last must stop as unreadable. Each copy is deleted after its run.
LANE_CELLS_CASES := fclk_xnor gate_drive rx_inverter tx_drive pin_missing

lane-cells-check-cases: $(LANE_CELLS_NEEDS)
	@mkdir -p $(LANE_CELLS_DIR)/lane_cells_cases
	@failed=0; \
	for name in $(LANE_CELLS_CASES); do \
	    copy=$(LANE_CELLS_DIR)/lane_cells_cases/$$name.def; \
	    log=$(LANE_CELLS_DIR)/lane_cells_cases/$$name.log; \
	    python3 scripts/lane_cells_case.py $$name $(LANE_CELLS_LAYOUT) $$copy > $$log 2>&1 \
	        || { echo "$$name: no damaged copy"; cat $$log; failed=1; continue; }; \
	    $(LANE_CELLS) $$copy >> $$log 2>&1; status=$$?; \
	    rm -f $$copy; \
	    expected=FAIL; [ $$name = pin_missing ] && expected=ERROR; \
	    verdict=$$(tail -1 $$log | cut -d: -f1); \
	    grep -E '^(FAIL|ERROR)' $$log | sed "s/^/$$name: /"; \
	    if [ $$status -eq 0 ] || [ "$$verdict" != $$expected ]; then \
	        echo "$$name: exit status $$status, verdict $${verdict:-none}, expected $$expected"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] && echo "lane cell check: all $(words $(LANE_CELLS_CASES)) damaged layouts fail"

.PHONY: lane-cells-check lane-cells-check-cases
