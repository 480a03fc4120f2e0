# ----------------------------------------------------------------------------
# model.mk  --  Murphi protocol models and the reference model
# ----------------------------------------------------------------------------

MODEL_BUILD    := $(BUILD)/model
MODEL_THREADS  := 2
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -std=c11 -O2 -mcx16 -pthread
MODEL_NAMES    := messages pipeline

RUMUR          ?= rumur
MODEL_CC       ?= cc

.PHONY: model model-python
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

# A verifier that finds an error, runs out of time or cannot be built fails
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))
	@grep -H "states explored\|rules fired" $^ | grep -v "thread" || true

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) $< > $@.partial 2>&1 || { tail -n 60 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Python reference model
# ----------------------------------------------------------------------------

model-python:
	python3 model/test_l2c_model.py
	python3 model/gen_compress_cases.py --output $(MODEL_BUILD)/compress_vectors.hex
	cmp $(MODEL_BUILD)/compress_vectors.hex tests/cases/compress_vectors.hex
