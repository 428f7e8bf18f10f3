# Protocol models

MODEL_NAMES := messages pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

# Fail a run that the time limit cuts off, because it has not visited every
# state even though it reports no error.
$(MODEL_NAMES:%=model-%): model-%: model/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $<
	@echo "model: compiling the $* verifier"
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_SECONDS) s, $(MODEL_THREADS) threads)"
	@rm -f $(MODEL_BUILD)/$*.status
	@{ timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$*; echo $$? > $(MODEL_BUILD)/$*.status; } 2>&1 | tee $(MODEL_BUILD)/$*.log
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 124 ]; then \
	  echo "model: $* FAILED, no result within $(MODEL_SECONDS) s" >&2; exit 1; \
	fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit status $$status), trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	echo "model: $* passed, $$(grep 'rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
