MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := reorder_protocol playout_pipe
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-faults model-checker-tool

model-checker-tool:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | model-checker-tool
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# A checker cut off by the time limit counts as failed.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@passed=0; failed=0; \
	for checker in $^; do \
	  timeout $(MODEL_TIME_LIMIT) $$checker > $$checker.log 2>&1; \
	  status=$$?; \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$checker.log | tr -s ' \t' ' '); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$checker.log; then \
	    echo "model $$(basename $$checker): pass,$$states"; passed=$$((passed + 1)); \
	  else \
	    echo "model $$(basename $$checker): FAIL (exit $$status, see $$checker.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-faults: | model-checker-tool
	$(MODEL_DIR)/faults.sh $(MODEL_BUILD)/faults $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
