# Protocol models, run outside CI with `make model`

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODELS      := link_messages window_pipeline
MODEL_L2    := $(MODEL_BUILD)/window_pipeline_l2
MODEL_STALE := $(MODEL_BUILD)/link_messages_stale
MODEL_N4    := $(MODEL_BUILD)/link_messages_n4

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(MODELS) $(addsuffix .c,$(MODELS))) \
            $(foreach m,$(MODEL_L2) $(MODEL_STALE) $(MODEL_N4),$(m) $(m).c $(m).m)
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS))) $(MODEL_L2).log \
       $(MODEL_STALE).log $(MODEL_N4).log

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

# CRC beat rule of releases 1.0 and 1.1
# This copy must fail on the entry invariant, which shows in every run that
# the check still catches design review row L2. One thread gives the
# shortest trace.
$(MODEL_L2).m: $(MODEL_DIR)/window_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  SENT_IN_WINDOW :\) true;/\1 false;/' $< > $@
	grep -q '^  SENT_IN_WINDOW : false;' $@

$(MODEL_L2).c: $(MODEL_L2).m
	rumur --threads 1 --output $@ $<

MODEL_L2_CHECK := every set entry stands for a number in [base, next)

$(MODEL_L2).log: $(MODEL_L2)
	! ./$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; echo "$<: no error"; exit 1; }
	grep -qF 'invariant "$(MODEL_L2_CHECK)" failed' $@.tmp || \
	  { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "failed|states, " $@

# One stale ACK
# The reset of A is left out here because the liveness check with it takes
# about three minutes on its own.
$(MODEL_STALE).m: $(MODEL_DIR)/link_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  STALE_ACKS :\) 0;/\1 1;/' \
	    -e 's/^\(  A_RESETS :\) 1;/\1 0;/' $< > $@
	grep -q '^  STALE_ACKS : 1;' $@
	grep -q '^  A_RESETS : 0;' $@

$(MODEL_STALE).c: $(MODEL_STALE).m
	rumur --threads 4 --output $@ $<

# Receive rule 4b of releases 1.0 to 2.1
# Like the L2 copy, this one must fail, here on the taken check, which shows
# that the stale run still reaches design review row N4.
$(MODEL_N4).m: $(MODEL_STALE).m
	sed 's/^\(  RESYNC_KEEPS_MARKS :\) true;/\1 false;/' $< > $@
	grep -q '^  RESYNC_KEEPS_MARKS : false;' $@

$(MODEL_N4).c: $(MODEL_N4).m
	rumur --threads 1 --output $@ $<

MODEL_N4_CHECK := a marked number is kept until its release starts

$(MODEL_N4).log: $(MODEL_N4)
	! ./$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; echo "$<: no error"; exit 1; }
	grep -qF 'invariant "$(MODEL_N4_CHECK)" failed' $@.tmp || \
	  { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "failed|states, " $@
