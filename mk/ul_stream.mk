# FRAME BUFFER STREAM RUNS
UL_STREAM_DIR ?= build/ul_stream
UL_STREAM_CASES ?= tests/ul_stream/cases.txt
UL_STREAM_RTL ?= rtl/fhp_ul_framebuf.sv
UL_STREAM_PARENT ?= 1a273dc
UL_STREAM_REFERENCE := build/ul_stream/parent/fhp_ul_framebuf.sv
ul_stream_sources = rtl/fhp_pkg.sv rtl/fhp_sram_256x64.sv rtl/fhp_clock_gate.sv $(1) tb/models/fakeram_256x64.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv tests/ul_stream/ul_stream_tb.sv

# The frame buffer before the pop was registered, whose port trace every case must repeat.
$(UL_STREAM_REFERENCE):
	@mkdir -p $(@D)
	git show $(UL_STREAM_PARENT):rtl/fhp_ul_framebuf.sv > $@.new
	mv $@.new $@

# Sets verdict to pass when the run exited 0, closed with UL_STREAM PASS and printed its figures.
ul_stream_verdict = last=$$(grep -E '^UL_STREAM (PASS|FAIL)$$' $(1) | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "UL_STREAM PASS" ] && grep -q '^UL_STREAM figures' $(1); then \
        verdict=pass; else verdict=fail; fi

# Every case runs on the design and on the reference, and passes when both runs pass and their traces are
# equal. A case list with no cases fails.
ul-stream-check: $(UL_STREAM_REFERENCE)
	@mkdir -p $(UL_STREAM_DIR)/design $(UL_STREAM_DIR)/reference
	@pass=0; fail=0; \
	while read -r name args <&3; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    for side in design reference; do \
	        file=$(UL_STREAM_RTL); [ $$side = reference ] && file=$(UL_STREAM_REFERENCE); \
	        log=$(UL_STREAM_DIR)/$$side/$$name.log; \
	        rm -f $(UL_STREAM_DIR)/$$side/$$name.trace; \
	        $(call ul_stream_sim,$$log,$(UL_STREAM_DIR)/$$side/cache,$(call ul_stream_sources,$$file) $$args \
	            +trace_file=$(UL_STREAM_DIR)/$$side/$$name.trace); \
	        status=$$?; \
	        $(call ul_stream_verdict,$$log); \
	        eval $${side}_verdict=$$verdict; \
	    done; \
	    python3 tests/ul_stream/trace_compare.py $(UL_STREAM_DIR)/design/$$name.trace \
	        $(UL_STREAM_DIR)/reference/$$name.trace > $(UL_STREAM_DIR)/$$name.compare 2>&1; \
	    if [ $$? -eq 0 ]; then trace=identical; else trace=differs; fi; \
	    if [ $$design_verdict = pass ] && [ $$reference_verdict = pass ] && [ $$trace = identical ]; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=fail; \
	    fi; \
	    echo "ul-stream $$name: $$verdict, design $$design_verdict, reference $$reference_verdict, trace $$trace;" \
	        "$$(sed -n 's/^UL_STREAM figures: //p' $(UL_STREAM_DIR)/design/$$name.log)"; \
	    grep -h -m 3 '^ERROR' $(UL_STREAM_DIR)/design/$$name.log $(UL_STREAM_DIR)/reference/$$name.log; \
	    [ $$trace = identical ] || head -3 $(UL_STREAM_DIR)/$$name.compare; \
	done 3< $(UL_STREAM_CASES); \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ] && [ $$pass -gt 0 ]

# Two bad copies of the design, each of which must fail every case, and each in its own way. One reads the
# FIFO front at the registered head, which repeats a beat after each pop, so its own checks fail. The other
# leaves the popped entry out of the issue check, which still delivers every beat in order but some later, so
# only the trace comparison fails.
UL_STREAM_BAD := $(UL_STREAM_DIR)/bad

ul-stream-check-cases: $(UL_STREAM_REFERENCE)
	@mkdir -p $(UL_STREAM_BAD)/front $(UL_STREAM_BAD)/issue
	@sed 's/output_fifo\[output_next\]/output_fifo[output_head]/' $(UL_STREAM_RTL) > $(UL_STREAM_BAD)/front/fhp_ul_framebuf.sv
	@sed "s/ + (OUTPUT_BITS+1)'(output_popped)));/));/" $(UL_STREAM_RTL) > $(UL_STREAM_BAD)/issue/fhp_ul_framebuf.sv
	@for copy in front issue; do \
	    if cmp -s $(UL_STREAM_RTL) $(UL_STREAM_BAD)/$$copy/fhp_ul_framebuf.sv; then \
	        echo "copy $$copy: the edit did not apply"; exit 1; fi; \
	done
	@bad=0; \
	for copy in front issue; do \
	    if $(MAKE) --no-print-directory ul-stream-check UL_STREAM_DIR=$(UL_STREAM_BAD)/$$copy \
	            UL_STREAM_RTL=$(UL_STREAM_BAD)/$$copy/fhp_ul_framebuf.sv > $(UL_STREAM_BAD)/$$copy.log 2>&1; then \
	        echo "copy $$copy: passed, expected to fail"; bad=1; continue; \
	    fi; \
	    cases=$$(grep -c '^ul-stream ' $(UL_STREAM_BAD)/$$copy.log); \
	    case $$copy in \
	        front) expected='^ul-stream [^:]*: fail, design fail, reference pass, trace differs;' ;; \
	        issue) expected='^ul-stream [^:]*: fail, design pass, reference pass, trace differs;' ;; \
	    esac; \
	    matched=$$(grep -c -E "$$expected" $(UL_STREAM_BAD)/$$copy.log); \
	    if [ $$cases -gt 0 ] && [ $$matched -eq $$cases ]; then \
	        echo "copy $$copy: every one of $$cases cases fails as expected"; \
	    else \
	        echo "copy $$copy: $$matched of $$cases cases fail as expected"; bad=1; \
	        grep '^ul-stream ' $(UL_STREAM_BAD)/$$copy.log | grep -v -E "$$expected"; \
	    fi; \
	done; \
	[ $$bad -eq 0 ]

.PHONY: ul-stream-check ul-stream-check-cases
