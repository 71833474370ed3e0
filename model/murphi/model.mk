MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_NAMES := protocol return_pipe

# keep the including makefile's default goal
model_saved_goal := $(.DEFAULT_GOAL)

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier): %.verifier: %.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error; a run that ends without its
# closing line (killed, out of memory) fails too
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.log): %.log: %.verifier
	$(abspath $<) > $@.part 2>&1 || { grep -v 'states explored' $@.part | tail -n 80; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep -A 2 'State Space Explored' $@

.DEFAULT_GOAL := $(model_saved_goal)
