# Release 2.0's three faults (issue 33) before and after release 2.1

# Release 2.1's bench runs each of the three cases of issue 33 alone on the
# RTL of every earlier release, where the case's own message must be the
# first failure, and the whole cases run on release 2.1's RTL, which must
# pass. All run at the 125 MHz grade's period, as sign-off runs the release.
R20_SOURCE     ?= build/release_2_0/source
R21_SOURCE     ?= build/release_2_1/source
REPAIRS        := build/release_2_1_repairs
REPAIRS_CASES  := fresh_receiver aggregate_bound marked_head
REPAIRS_FAULT_fresh_receiver  := ^BENCH FAIL: cycle [0-9]*: fresh receiver:
REPAIRS_FAULT_aggregate_bound := ^BENCH FAIL: cycle [0-9]*: aggregate bound:
REPAIRS_FAULT_marked_head     := ^BENCH FAIL: cycle [0-9]*: marked head:

REPAIRS_RTL_1.0 := rtl
REPAIRS_RTL_1.1 := $(ECO_1_1_SOURCE)/rtl
REPAIRS_RTL_1.2 := $(ECO_1_2_SOURCE)/rtl
REPAIRS_RTL_1.3 := $(ECO_1_3_SOURCE)/rtl
REPAIRS_RTL_1.4 := $(ECO_1_4_SOURCE)/rtl
REPAIRS_RTL_2.0 := $(R20_SOURCE)/rtl
REPAIRS_FAULTY  := 1.0 1.1 1.2 1.3 1.4 2.0
REPAIRS_PAIRS   := $(foreach release,$(REPAIRS_FAULTY),$(addprefix $(release)-,$(REPAIRS_CASES)))
REPAIRS_RUNS    := $(addprefix repairs-run-,$(REPAIRS_PAIRS)) repairs-run-2.1

.PHONY: check-2.1-repairs $(REPAIRS_RUNS) $(addprefix repairs-fault-,$(REPAIRS_PAIRS))

$(REPAIRS_RUNS): BENCH_PERIOD_NS := 8.0

# An earlier release's RTL beside release 2.1's bench and model, one case alone
$(addprefix repairs-run-,$(REPAIRS_PAIRS)): repairs-run-%: $(ECO_1_1_SOURCE)/design.json $(ECO_1_2_SOURCE)/design.json \
		$(ECO_1_3_SOURCE)/design.json $(ECO_1_4_SOURCE)/design.json $(R20_SOURCE)/design.json $(R21_SOURCE)/design.json
	rm -rf $(REPAIRS)/$*
	mkdir -p $(REPAIRS)/$*
	cp -r $(REPAIRS_RTL_$(firstword $(subst -, ,$*))) $(REPAIRS)/$*/rtl
	cp -r $(R21_SOURCE)/tb $(R21_SOURCE)/model $(REPAIRS)/$*/
	$(call bench_run,$(REPAIRS)/$*,cases +case=$(lastword $(subst -, ,$*)),run.log) || true
	grep -m 1 "^BENCH FAIL" $(REPAIRS)/$*/run.log || tail -n 1 $(REPAIRS)/$*/run.log

# Release 2.1 as it stands, the whole cases run
repairs-run-2.1: $(R21_SOURCE)/design.json
	rm -rf $(REPAIRS)/2.1
	mkdir -p $(REPAIRS)/2.1
	cp -r $(R21_SOURCE)/rtl $(R21_SOURCE)/tb $(R21_SOURCE)/model $(REPAIRS)/2.1/
	$(call bench_run,$(REPAIRS)/2.1,cases,run.log) || true
	grep -m 1 "^BENCH FAIL" $(REPAIRS)/2.1/run.log || tail -n 1 $(REPAIRS)/2.1/run.log

# A run that fails for another reason first does not count
$(addprefix repairs-fault-,$(REPAIRS_PAIRS)): repairs-fault-%: repairs-run-%
	grep -m 1 "^BENCH FAIL" $(REPAIRS)/$*/run.log | grep -q "$(REPAIRS_FAULT_$(lastword $(subst -, ,$*)))" || \
		{ echo "release $(firstword $(subst -, ,$*)), case $(lastword $(subst -, ,$*)): its fault is not the first failure"; exit 1; }

check-2.1-repairs: $(addprefix repairs-fault-,$(REPAIRS_PAIRS)) repairs-run-2.1
	tail -n 1 $(REPAIRS)/2.1/run.log | grep -qx 'BENCH PASS' || { echo "release 2.1 does not pass the cases run"; exit 1; }
	@echo "issue 33: releases 1.0 to 2.0 fail each case with its own fault, release 2.1 passes the cases run"
