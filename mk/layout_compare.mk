# LAYOUT COMPARISON
# A rebuilt layout against a released one, both given as layout folders like build/route. The DEF must match
# byte for byte and the GDS record by record, where only the dates in BGNLIB and BGNSTR may differ.
LAYOUT_REFERENCE ?=
LAYOUT_CANDIDATE ?= $(ROUTE_DIR)
LAYOUT_COMPARE_DIR ?= build/layout_compare
LAYOUT_COMPARE_ODB ?=
LAYOUT_COMPARE = python3 scripts/layout_compare.py $(if $(LAYOUT_COMPARE_ODB),--odb)

layout-compare:
	@test -n "$(LAYOUT_REFERENCE)" || { echo "LAYOUT_REFERENCE must name the released layout folder"; exit 1; }
	@mkdir -p $(LAYOUT_COMPARE_DIR)
	@$(LAYOUT_COMPARE) $(LAYOUT_REFERENCE) $(LAYOUT_CANDIDATE) | tee $(LAYOUT_COMPARE_DIR)/layout_compare.txt; \
	    exit $${PIPESTATUS[0]}

# Damaged copies of the reference, one at a time: the first x of an XY record past the middle of the stream one
# unit off, the same record left out, the stream cut inside it, and the first DEF coordinate past the middle one
# unit off. Each must fail with the comparison's FAIL line and name the damaged record or line. The copies link
# the undamaged files and are deleted after their run.
LAYOUT_COMPARE_CASES := gds_coordinate gds_record gds_truncated def_line

layout-compare-cases:
	@test -n "$(LAYOUT_REFERENCE)" || { echo "LAYOUT_REFERENCE must name the released layout folder"; exit 1; }
	@mkdir -p $(LAYOUT_COMPARE_DIR)/cases
	@failed=0; \
	for name in $(LAYOUT_COMPARE_CASES); do \
	    copy=$(LAYOUT_COMPARE_DIR)/cases/$$name; \
	    log=$(LAYOUT_COMPARE_DIR)/cases/$$name.log; \
	    damage=$(LAYOUT_COMPARE_DIR)/cases/$$name.case; \
	    python3 scripts/layout_compare_case.py $$name $(LAYOUT_REFERENCE) $$copy > $$damage 2>&1 \
	        || { echo "$$name: no damaged copy"; cat $$damage; failed=1; continue; }; \
	    expected=$$(sed -n 's/^expect //p' $$damage); \
	    $(LAYOUT_COMPARE) $(LAYOUT_REFERENCE) $$copy > $$log 2>&1; status=$$?; \
	    rm -rf $$copy; \
	    verdict=$$(tail -1 $$log); \
	    echo "$$name: $$verdict"; \
	    if [ $$status -ne 1 ] || [[ "$$verdict" != FAIL:* ]] || [ -z "$$expected" ] \
	        || ! grep -qF -- "$$expected" $$log; then \
	        echo "$$name: exit status $$status, expected 1 with a FAIL line, and the log to name: $$expected"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] && echo "layout comparison: all $(words $(LAYOUT_COMPARE_CASES)) damaged layouts fail"

.PHONY: layout-compare layout-compare-cases
