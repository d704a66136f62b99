# Issue 37 before and after release 2.2

# Release 2.2's bench runs the held release case alone on the RTL of every
# earlier release, where the case's own message must be the first failure,
# and the whole cases run on release 2.2's RTL, which must pass. All run at
# the 125 MHz grade's period, as sign-off runs the release. HELD_RTL_2.2
# names the RTL that stands for release 2.2, and HELD the folder.
R20_SOURCE   ?= build/release_2_0/source
R21_SOURCE   ?= build/release_2_1/source
R22_SOURCE   ?= build/release_2_2/source
HELD         ?= build/release_2_2_repairs
HELD_CASE    := held_release
HELD_FAULT   := ^BENCH FAIL: cycle [0-9]*: held release:

HELD_RTL_1.0 := rtl
HELD_RTL_1.1 := $(ECO_1_1_SOURCE)/rtl
HELD_RTL_1.2 := $(ECO_1_2_SOURCE)/rtl
HELD_RTL_1.3 := $(ECO_1_3_SOURCE)/rtl
HELD_RTL_1.4 := $(ECO_1_4_SOURCE)/rtl
HELD_RTL_2.0 := $(R20_SOURCE)/rtl
HELD_RTL_2.1 := $(R21_SOURCE)/rtl
HELD_RTL_2.2 ?= $(R22_SOURCE)/rtl
HELD_FAULTY  := 1.0 1.1 1.2 1.3 1.4 2.0 2.1
HELD_RUNS    := $(addprefix held-run-,$(HELD_FAULTY) 2.2)

.PHONY: check-2.2-repairs $(HELD_RUNS) $(addprefix held-fault-,$(HELD_FAULTY))

$(HELD_RUNS): BENCH_PERIOD_NS := 8.0

# An earlier release's RTL beside release 2.2's bench and model, the case alone
$(addprefix held-run-,$(HELD_FAULTY)): held-run-%: $(ECO_1_1_SOURCE)/design.json $(ECO_1_2_SOURCE)/design.json \
		$(ECO_1_3_SOURCE)/design.json $(ECO_1_4_SOURCE)/design.json $(R20_SOURCE)/design.json \
		$(R21_SOURCE)/design.json $(R22_SOURCE)/design.json
	rm -rf $(HELD)/$*
	mkdir -p $(HELD)/$*
	cp -r $(HELD_RTL_$*) $(HELD)/$*/rtl
	cp -r $(R22_SOURCE)/tb $(R22_SOURCE)/model $(HELD)/$*/
	$(call bench_run,$(HELD)/$*,cases +case=$(HELD_CASE),run.log) || true
	grep -m 1 "^BENCH FAIL" $(HELD)/$*/run.log || tail -n 1 $(HELD)/$*/run.log

# Release 2.2 as it stands, the whole cases run
held-run-2.2: $(R22_SOURCE)/design.json
	rm -rf $(HELD)/2.2
	mkdir -p $(HELD)/2.2
	cp -r $(HELD_RTL_2.2) $(HELD)/2.2/rtl
	cp -r $(R22_SOURCE)/tb $(R22_SOURCE)/model $(HELD)/2.2/
	$(call bench_run,$(HELD)/2.2,cases,run.log) || true
	grep -m 1 "^BENCH FAIL" $(HELD)/2.2/run.log || tail -n 1 $(HELD)/2.2/run.log

# A run that fails for another reason first does not count
$(addprefix held-fault-,$(HELD_FAULTY)): held-fault-%: held-run-%
	grep -m 1 "^BENCH FAIL" $(HELD)/$*/run.log | grep -q "$(HELD_FAULT)" || \
		{ echo "release $*: the held release is not the first failure"; exit 1; }

check-2.2-repairs: $(addprefix held-fault-,$(HELD_FAULTY)) held-run-2.2
	tail -n 1 $(HELD)/2.2/run.log | grep -qx 'BENCH PASS' || { echo "release 2.2 does not pass the cases run"; exit 1; }
	@echo "issue 37: releases 1.0 to 2.1 lose the held release, release 2.2 passes the cases run"
