# ROUTER TIMER ON THE CONSTRAINT COPIES
# The step_timer session of mk/handoff_sdc.mk again with laypnr's joint inputs off, against the copy in
# OpenROAD on the same files, to part the two causes of the timer step.
$(HANDOFF_SDC_CHECK)/step_joint_off/port_slacks_%.tsv: tools/joint_inputs_off.tcl scripts/port_slacks.tcl \
        $(HANDOFF_SDC_COPIES) $(HANDOFF_SDC_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(HANDOFF_SDC_SESSION) $(HANDOFF_SDC_RUN_FILES) $(HANDOFF_SDC_COPY) $(HANDOFF_SDC_LAYOUT) \
	    $(PNR) -threads $(HANDOFF_SDC_THREADS) -exit tools/joint_inputs_off.tcl $(handoff_sdc_log)

handoff-sdc-joint: $(call handoff_sdc_slacks,step_constraints) $(call handoff_sdc_slacks,step_joint_off)
	@$(HANDOFF_SDC_COMPARE) $(HANDOFF_SDC_CHECK)/step_constraints $(HANDOFF_SDC_CHECK)/step_joint_off \
	    --names step_constraints step_joint_off > $(HANDOFF_SDC_CHECK)/step_constraints-step_joint_off.txt; \
	[ $$? -le 1 ] || { tail -5 $(HANDOFF_SDC_CHECK)/step_constraints-step_joint_off.txt; exit 1; }; \
	sed -n '/^Worst/,$$p' $(HANDOFF_SDC_CHECK)/step_constraints-step_joint_off.txt

.PHONY: handoff-sdc-joint
