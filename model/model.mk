# ----------------------------------------------------------------------------
# model.mk  --  Murphi protocol models and the reference model
# ----------------------------------------------------------------------------

MODEL_BUILD    := $(BUILD)/model
MODEL_THREADS  := 2
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -std=c11 -O2 -mcx16 -pthread
MODEL_NAMES    := messages pipeline pipeline-two-sets

RUMUR          ?= rumur
MODEL_CC       ?= cc

.PHONY: model model-faults model-python
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/pipeline-two-sets.m

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

# A verifier that finds an error, runs out of time or cannot be built fails
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))
	@grep -H "states explored\|rules fired" $^ | grep -v "thread" || true

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# The pipeline model also runs at two sets, its copy differing only in SETS
$(MODEL_BUILD)/pipeline-two-sets.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  SETS          : 1;$$/  SETS          : 2;/' $< > $@.tmp
	grep -q '^  SETS          : 2;$$' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/pipeline-two-sets.c: $(MODEL_BUILD)/pipeline-two-sets.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) $< > $@.partial 2>&1 || { tail -n 60 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

MODEL_FAULTS        := $(MODEL_BUILD)/faults
MODEL_FAULT_SECONDS := 600
MODEL_FAULT_THREADS := 1
MODEL_FAULT_NAMES   := $(basename $(notdir $(wildcard model/faults/*.patch)))

.PRECIOUS: $(MODEL_FAULTS)/messages-%.m $(MODEL_FAULTS)/pipeline-%.m
.PRECIOUS: $(MODEL_FAULTS)/%.c $(MODEL_FAULTS)/%.bin

# Each patch is named after its model and names the error that its copy must
# report. patch writes to its standard output, because it refuses to create a
# file under a build folder that is a symbolic link (ELOOP, GNU patch 2.8). make -k runs every seed when one of them fails.
model-faults: $(addprefix $(MODEL_FAULTS)/,$(addsuffix .log,$(MODEL_FAULT_NAMES)))
	@cat $(addsuffix .result,$(basename $^))

$(MODEL_FAULTS)/messages-%.m: model/faults/messages-%.patch model/messages.m
	@mkdir -p $(MODEL_FAULTS)
	patch --batch --quiet --fuzz=0 --reject-file=- --output=- model/messages.m < $< > $@.tmp
	mv $@.tmp $@

$(MODEL_FAULTS)/pipeline-%.m: model/faults/pipeline-%.patch model/pipeline.m
	@mkdir -p $(MODEL_FAULTS)
	patch --batch --quiet --fuzz=0 --reject-file=- --output=- model/pipeline.m < $< > $@.tmp
	mv $@.tmp $@

# One thread keeps the search breadth-first, so a seed reports the same
# shortest counterexample on every run
$(MODEL_FAULTS)/%.c: $(MODEL_FAULTS)/%.m
	$(RUMUR) --threads $(MODEL_FAULT_THREADS) --output $@ $<

$(MODEL_FAULTS)/%.bin: $(MODEL_FAULTS)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# The seed passes only on its expected error; a clean finish, a time-out or
# another error fails it
$(MODEL_FAULTS)/%.log: $(MODEL_FAULTS)/%.bin model/faults/%.patch
	@expected="$$(sed -n 's/^# Expected error: *//p' model/faults/$*.patch)"; \
	 start=$$(date +%s); \
	 timeout $(MODEL_FAULT_SECONDS) $< > $@.partial 2>&1; \
	 status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 error="$$(grep -m1 -A2 'error trace for the error' $@.partial | sed -n '3s/^[[:space:]]*//p')"; \
	 if [ $$status = 124 ]; then outcome="time-out"; \
	 elif grep -q "No error found" $@.partial; then outcome="no-error"; \
	 elif [ -n "$$expected" ] && [ -z "$${error##*"$$expected"*}" ]; then outcome="caught"; \
	 else outcome="unexpected"; fi; \
	 printf '%-38s %-10s %5d s  %s\n' $* $$outcome $$seconds "$$error" | tee $(MODEL_FAULTS)/$*.result; \
	 [ $$outcome = caught ] || { tail -n 20 $@.partial; exit 1; }
	@mv $@.partial $@

# ----------------------------------------------------------------------------
# Python reference model
# ----------------------------------------------------------------------------

model-python:
	python3 model/test_l2c_model.py
	python3 model/gen_compress_cases.py --output $(MODEL_BUILD)/compress_vectors.hex
	cmp $(MODEL_BUILD)/compress_vectors.hex tests/cases/compress_vectors.hex
