# DOWNLINK CLASSIFICATION AT THE STROBE
# Packets whose header check, the cycle whose symbol time the class follows, is the cycle before a strobe,
# the strobe cycle or the cycle after it, for P one to three symbols after the symbol playing before the
# strobe, with the lock of the new symbol's parity rising at that strobe. Each class is checked against the
# reference model at every period.
CLASSIFY_DIR := build/classify
CLASSIFY_PERIODS ?= 0.8 0.9412
DOWNLINK_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
CLASSIFY_BENCH := model/fhp_ref_pkg.sv tests/classify/classify_tb.sv

include tools/classify.mk

# Arguments: file list of the RTL, run folder, name. Sets pass and fail, and passes a run only when the bench
# closes with CLASSIFY PASS at the period it was given.
define classify_runs
	pass=0; fail=0; \
	for period in $(CLASSIFY_PERIODS); do \
	    log=$(2)/p$$period.log; \
	    $(call downlink_sim,$$log,classify_tb,$(2)/cache,-f $(1) $(DOWNLINK_MODELS) $(CLASSIFY_BENCH) \
	        +period_ns=$$period); \
	    status=$$?; \
	    last=$$(grep -E '^CLASSIFY (PASS|FAIL)$$' $$log | tail -1); \
	    given=$$(sed -n 's/^CLASSIFY core_clk period \([0-9.]*\) ns$$/\1/p' $$log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "CLASSIFY PASS" ] && \
	        awk -v a="$$given" -v b=$$period 'BEGIN { exit !(a != "" && a - b < 1e-6 && b - a < 1e-6) }'; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=fail; \
	    fi; \
	    echo "classify $(3) $$period ns: $$verdict, exit $$status, period $${given:-not reported}," \
	        "$$(grep -E 'cases, [0-9]+ errors' $$log)"; \
	done
endef

classify-check:
	@mkdir -p $(CLASSIFY_DIR)/rtl
	@$(call classify_runs,rtl/files.f,$(CLASSIFY_DIR)/rtl,rtl); \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# Copies of the classifier in which the index of N reaches every test of the distance a cycle late (lag_all),
# or only the tests of a wrapped distance (lag_wrap), so that a packet decided in the strobe cycle meets the
# new lock with the old N. Every run of both must fail, and by a class taken in the strobe cycle.
CLASSIFY_LAG_COPIES := lag_all lag_wrap

classify-check-cases:
	@bad=0; \
	for copy in $(CLASSIFY_LAG_COPIES); do \
	    dir=$(CLASSIFY_DIR)/$$copy; \
	    rm -rf $$dir/rtl; mkdir -p $$dir/rtl; \
	    cp $(shell cat rtl/files.f) $$dir/rtl/; \
	    python3 tests/classify/lag_copy.py $$copy $$dir/rtl/fhp_dl_classify.sv || exit 1; \
	    sed "s#^rtl/#$$dir/rtl/#" rtl/files.f > $$dir/files.f; \
	    $(call classify_runs,$$dir/files.f,$$dir,$$copy); \
	    for period in $(CLASSIFY_PERIODS); do \
	        log=$$dir/p$$period.log; \
	        wrong=$$(grep -c -E '^CLASSIFY case [0-9]+: offset 0, .* class .*, model ' $$log); \
	        if grep -q '^CLASSIFY FAIL$$' $$log && [ $$wrong -gt 0 ]; then \
	            echo "case $$copy $$period ns: fails as expected, $$wrong classes wrong in the strobe cycle"; \
	        else \
	            echo "case $$copy $$period ns: no failure in the strobe cycle"; bad=1; \
	        fi; \
	    done; \
	    [ $$pass -eq 0 ] || { echo "case $$copy: a run passed"; bad=1; }; \
	done; \
	[ $$bad -eq 0 ]

.PHONY: classify-check classify-check-cases

# DOWNLINK STREAM
# dl_axis beats held steady, toggled every cycle, at random and in long stalls, with noise on every idle
# cycle and back-pressure from the reorder side. The bench checks every PRB record and end record against the
# packets taken, and writes the downlink's outputs in every cycle, which must equal those of the parent RTL.
# The parent runs with the present classifier, started at the last header beat and given the held packet
# time as the present parser does, because the class and all that follows from it depend on when the symbol
# time is sampled.
DL_STREAM_DIR := build/dl_stream
DL_STREAM_PARENT ?= 1a273dc
DL_STREAM_BENCH := model/fhp_ref_pkg.sv tests/dl_stream/stream_tb.sv
DL_STREAM_CLASS_START := s/^    \.start(at_beat1),$$/    .start(at_beat2),/; \
    s/^    \.packet_time({beat_bytes\[1\], beat_bytes\[2\], beat_bytes\[3\]}),$$/    .packet_time(packet_tag),/

# Arguments: file list of the RTL, run folder, name, further simulator arguments. Sets verdict.
define dl_stream_run
	mkdir -p $(2); \
	log=$(2)/stream.log; rm -f $(2)/stream.trace; \
	$(call downlink_sim,$$log,stream_tb,$(2)/cache,$(4) -f $(1) $(DOWNLINK_MODELS) $(DL_STREAM_BENCH) \
	    +trace=$(2)/stream.trace); \
	status=$$?; \
	last=$$(grep -E '^STREAM (PASS|FAIL)$$' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "STREAM PASS" ] && [ -s $(2)/stream.trace ]; then \
	    verdict=pass; \
	else \
	    verdict=fail; \
	fi; \
	echo "dl-stream $(3): $$verdict, exit $$status, $$(grep -E '^STREAM [0-9]+ (packets|errors)' $$log | tr '\n' ' ')"
endef

# Compares a run's trace with the parent's and sets same to yes or no.
define dl_stream_compare
	if cmp -s $(1)/stream.trace $(DL_STREAM_DIR)/parent/stream.trace; then \
	    same=yes; echo "dl-stream $(2): $$(wc -l < $(1)/stream.trace) cycles, every one equal to the parent's"; \
	else \
	    same=no; echo "dl-stream $(2): differs from the parent, first at cycle" \
	        "$$(cmp $(1)/stream.trace $(DL_STREAM_DIR)/parent/stream.trace | sed -n 's/.* line \([0-9]*\).*/\1/p')"; \
	fi
endef

$(DL_STREAM_DIR)/parent/files.f: FORCE
	@rm -rf $(@D)/rtl; mkdir -p $(@D)/rtl
	@for file in $$(git show $(DL_STREAM_PARENT):rtl/files.f); do \
	    git show $(DL_STREAM_PARENT):$$file > $(@D)/$$file || exit 1; \
	done
	@cp rtl/fhp_dl_classify.sv $(@D)/rtl/
	@sed -i '$(DL_STREAM_CLASS_START)' $(@D)/rtl/fhp_dl_parser.sv
	@grep -q '^    \.start(at_beat2),$$' $(@D)/rtl/fhp_dl_parser.sv && \
	    grep -q '^    \.packet_time(packet_tag),$$' $(@D)/rtl/fhp_dl_parser.sv || \
	    { echo "dl-stream parent: the classifier start did not apply"; exit 1; }
	@git show $(DL_STREAM_PARENT):rtl/files.f | sed 's#^rtl/#$(@D)/rtl/#' > $@

dl-stream-parent: $(DL_STREAM_DIR)/parent/files.f
	@$(call dl_stream_run,$<,$(DL_STREAM_DIR)/parent,parent $(DL_STREAM_PARENT),$(call downlink_define,PARENT_RTL)); \
	[ $$verdict = pass ]

dl-stream-check: dl-stream-parent
	@$(call dl_stream_run,rtl/files.f,$(DL_STREAM_DIR)/rtl,rtl); \
	$(call dl_stream_compare,$(DL_STREAM_DIR)/rtl,rtl); \
	[ $$verdict = pass ] && [ $$same = yes ]

# Parser copies that must fail: end_ungated takes tlast as a packet end in cycles without a beat, which the
# records check must catch, and ready_lowered compares the registered count with a threshold lowered by one
# beat's records, which changes dl_axis_tready against the parent.
DL_STREAM_END_UNGATED := s/assign push_end = beat_valid \& beat_last \& enable_now;/assign push_end = beat_last \& enable_now;/
DL_STREAM_READY_LOWERED := s/dl_axis_tready <= init_done \& ready_next;/dl_axis_tready <= init_done \& room[3];/

dl-stream-check-cases: dl-stream-parent
	@bad=0; \
	for copy in end_ungated ready_lowered; do \
	    dir=$(DL_STREAM_DIR)/$$copy; \
	    rm -rf $$dir/rtl; mkdir -p $$dir/rtl; \
	    cp $(shell cat rtl/files.f) $$dir/rtl/; \
	    if [ $$copy = end_ungated ]; then edit='$(DL_STREAM_END_UNGATED)'; else edit='$(DL_STREAM_READY_LOWERED)'; fi; \
	    sed -i "$$edit" $$dir/rtl/fhp_dl_parser.sv; \
	    if cmp -s rtl/fhp_dl_parser.sv $$dir/rtl/fhp_dl_parser.sv; then echo "case $$copy: the edit did not apply"; exit 1; fi; \
	    sed "s#^rtl/#$$dir/rtl/#" rtl/files.f > $$dir/files.f; \
	    $(call dl_stream_run,$$dir/files.f,$$dir,$$copy); \
	    $(call dl_stream_compare,$$dir,$$copy); \
	    if [ $$copy = end_ungated ] && [ $$verdict = fail ]; then \
	        echo "case $$copy: fails as expected, $$(grep -c -E '^STREAM cycle [0-9]+: ' $$dir/stream.log) record errors"; \
	    elif [ $$copy = ready_lowered ] && [ $$same = no ]; then \
	        echo "case $$copy: fails as expected against the parent"; \
	    else \
	        echo "case $$copy: not caught"; bad=1; \
	    fi; \
	done; \
	[ $$bad -eq 0 ]

.PHONY: dl-stream-parent dl-stream-check dl-stream-check-cases
