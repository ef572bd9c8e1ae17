# Protocol models

MODEL_BUILD := build/proto
MODEL_NAMES := fhr_credit_lock fhr_alloc_pipeline
MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

STAGING_CHECK := $(MODEL_BUILD)/staging_reset
STAGING_SOURCES := proto/fhr_staging_reset.sby proto/fhr_staging_reset_check.sv proto/fhr_sync_model.sv \
  proto/fhr_clock_gate_model.sv rtl/fhr_pkg.sv rtl/fhr_staging_fifo.sv rtl/fhr_reset_sync.sv
STAGING_BAD_CASE := tests/cases/staging_fifo_core_stays_open.patch
STAGING_TIME_LIMIT := 900

.PHONY: model model-tools

# Summarize the runs
model: $(MODEL_LOGS) $(STAGING_CHECK)_lemmas.log $(STAGING_CHECK)_slots.log $(STAGING_CHECK)_cover.log $(STAGING_CHECK)_bad.log
	@for log in $(MODEL_LOGS); do echo "$$log"; sed -n '/^Status:/,$$p' $$log | grep -v '^$$'; done > $(MODEL_BUILD)/MODELS_PASSED
	@for log in $(STAGING_CHECK)_lemmas.log $(STAGING_CHECK)_slots.log $(STAGING_CHECK)_cover.log $(STAGING_CHECK)_bad.log; do echo "$$log"; grep -E "summary: (Elapsed clock|engine_0|  failed)|DONE" $$log; done >> $(MODEL_BUILD)/MODELS_PASSED
	@cat $(MODEL_BUILD)/MODELS_PASSED
	@echo "model: both models passed, the staging FIFO reset check passed and failed on its bad case"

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

# Run each verifier, one at a time
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/% model-tools
	@rm -f $(MODEL_BUILD)/MODELS_PASSED $@
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $@.part 2>&1 || { grep -E "failed|error\(s\)|rules fired" $@.part; echo "model: $* FAILED, trace in $@.part"; exit 1; }
	@grep -q "No error found" $@.part || { echo "model: $* printed no pass line, log in $@.part"; exit 1; }
	@mv $@.part $@
	@grep -E "cover|states, .* rules fired" $@

$(MODEL_BUILD)/fhr_alloc_pipeline.log: | $(MODEL_BUILD)/fhr_credit_lock.log

# Staging FIFO reset proof
$(STAGING_CHECK)_lemmas.log $(STAGING_CHECK)_slots.log $(STAGING_CHECK)_cover.log: $(STAGING_CHECK)_%.log: $(STAGING_SOURCES)
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/MODELS_PASSED $@
	@echo "model: staging FIFO reset check, task $* (limit $(STAGING_TIME_LIMIT) s)"
	@status=0; timeout $(STAGING_TIME_LIMIT) sby -f -d $(STAGING_CHECK)_$* proto/fhr_staging_reset.sby $* > $@.part 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $@.part; then \
	    grep -E "summary|ERROR" $@.part || true; \
	    echo "model: staging FIFO reset check, task $*, FAILED (status $$status), log in $@.part"; exit 1; fi
	@mv $@.part $@
	@grep -E "Proved output|Reached cover|Elapsed clock" $@

$(STAGING_CHECK)_slots.log: | $(STAGING_CHECK)_lemmas.log

# Run the lemmas on the bad case
$(STAGING_CHECK)_bad.log: $(STAGING_SOURCES) $(STAGING_BAD_CASE)
	@mkdir -p $(MODEL_BUILD)/bad_case
	@rm -f $(MODEL_BUILD)/MODELS_PASSED $@
	@echo "model: staging FIFO reset check on the bad case $(STAGING_BAD_CASE), which must fail"
	@patch -s -o - rtl/fhr_staging_fifo.sv $(STAGING_BAD_CASE) > $(MODEL_BUILD)/bad_case/fhr_staging_fifo.sv
	@status=0; timeout $(STAGING_TIME_LIMIT) sby -f -d $(STAGING_CHECK)_bad proto/fhr_staging_reset.sby bad > $@.part 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q "DONE (FAIL" $@.part || ! grep -q "failed assertion" $@.part; then \
	    echo "model: the bad case did not fail as it must (status $$status), log in $@.part"; exit 1; fi
	@mv $@.part $@
	@grep -E "failed assertion|Elapsed clock" $@
