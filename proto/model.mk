# Protocol models

MODEL_BUILD := build/proto
MODEL_NAMES := fhr_credit_lock fhr_alloc_pipeline
MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-tools

# Summarize both runs
model: $(MODEL_LOGS)
	@for log in $(MODEL_LOGS); do echo "$$log"; sed -n '/^Status:/,$$p' $$log | grep -v '^$$'; done > $(MODEL_BUILD)/MODELS_PASSED
	@cat $(MODEL_BUILD)/MODELS_PASSED
	@echo "model: both models passed"

# Install the model checker
model-tools:
	@command -v rumur > /dev/null || { echo "model: installing rumur"; apt-get install -y rumur; }
	@command -v rumur > /dev/null

# Generate and compile each verifier
$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: proto/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier on every call, one at a time
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/% model-tools
	@rm -f $(MODEL_BUILD)/MODELS_PASSED $@
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $@.part 2>&1 || { grep -E "failed|error\(s\)|rules fired" $@.part; echo "model: $* FAILED, trace in $@.part"; exit 1; }
	@grep -q "No error found" $@.part || { echo "model: $* printed no pass line, log in $@.part"; exit 1; }
	@mv $@.part $@
	@grep -E "cover|states, .* rules fired" $@

$(MODEL_BUILD)/fhr_alloc_pipeline.log: | $(MODEL_BUILD)/fhr_credit_lock.log
