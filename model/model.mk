# Protocol models, run outside CI with `make model`

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODELS      := link_messages window_pipeline

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(MODELS) $(addsuffix .c,$(MODELS)))
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is written under another name first so that a failed run leaves
# no log behind and make runs it again.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	./$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "No error found|states, " $@
