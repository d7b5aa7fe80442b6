# ===========================================================================
# model.mk : Murphi protocol models checked with rumur
# ===========================================================================

MODEL_SOURCE  ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   := stash_messages stash_pipeline
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only with the verifier's own "No error found" line, so an
# error trace, a crash or a run past MODEL_TIMEOUT seconds fails it.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@
	grep -E 'states, .* rules fired' $@
