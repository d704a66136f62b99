# Proofs on release 2.1's RTL with SymbiYosys

R21_SOURCE ?= build/release_2_1/source

# pending's clear stuck at 1 in mac_rx_scoreboard, on the framing and scoreboard pair
SCOREBOARD_PENDING     := build/formal/scoreboard_pending_2_1
SCOREBOARD_PENDING_RTL := $(addprefix $(SCOREBOARD_PENDING)/rtl/,mac_clock_gate.v mac_rx_deaggregator.v mac_rx_scoreboard.v)
SCOREBOARD_PENDING_CUT := $(SCOREBOARD_PENDING_RTL) formal/clock_gate_cell.v formal/crc_free.v \
	formal/scoreboard_pending_2_1_miter.sv formal/scoreboard_pending_2_1.sby

.PHONY: prove-scoreboard-pending-2.1 prove-scoreboard-pending-2.1-broken

# The patched copy is rebuilt as a whole, so its design file stands for every
# module in it
$(SCOREBOARD_PENDING_RTL): $(R21_SOURCE)/design.json
	mkdir -p $(@D)
	cp $(R21_SOURCE)/rtl/$(@F) $@

$(SCOREBOARD_PENDING)/mutant.v: formal/scoreboard_pending_2_1_mutant.patch $(SCOREBOARD_PENDING)/rtl/mac_rx_scoreboard.v
	cp $(SCOREBOARD_PENDING)/rtl/mac_rx_scoreboard.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The scoreboards' subframe_done as a free input, as the mutant check drives
# the scoreboard alone, without the two lemmas that tie pending to the framing
$(SCOREBOARD_PENDING)/miter_broken.sv: tests/cases/scoreboard_pending_2_1_done_free.patch formal/scoreboard_pending_2_1_miter.sv
	mkdir -p $(@D)
	cp formal/scoreboard_pending_2_1_miter.sv $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# Only a finished k-induction passes, and the cover must be reached, since
# the proof would also hold on a cut that never commits after an abort
prove-scoreboard-pending-2.1: $(SCOREBOARD_PENDING)/mutant.v $(SCOREBOARD_PENDING_CUT)
	sby -f formal/scoreboard_pending_2_1.sby -d $(SCOREBOARD_PENDING)/proof proof 2>&1 | tee $(SCOREBOARD_PENDING)/proof.log
	grep -q "summary: successful proof by k-induction" $(SCOREBOARD_PENDING)/proof.log
	sby -f formal/scoreboard_pending_2_1.sby -d $(SCOREBOARD_PENDING)/reach reach 2>&1 | tee $(SCOREBOARD_PENDING)/reach.log
	grep -q "summary:   reached cover statement" $(SCOREBOARD_PENDING)/reach.log
	@echo "prove-scoreboard-pending-2.1: the mutant changes no output of the receive framing and scoreboard"

# A done without a header sets the mutant's pending and the next one commits
# there alone, which shows first at the window's clock gate
prove-scoreboard-pending-2.1-broken: $(SCOREBOARD_PENDING)/mutant.v $(SCOREBOARD_PENDING)/miter_broken.sv $(SCOREBOARD_PENDING_CUT)
	sby -f formal/scoreboard_pending_2_1.sby -d $(SCOREBOARD_PENDING)/broken broken > $(SCOREBOARD_PENDING)/broken.log 2>&1; test $$? -eq 2
	grep -q "returned FAIL for basecase" $(SCOREBOARD_PENDING)/broken.log
	line=$$(grep -n "assert (same_board)" $(SCOREBOARD_PENDING)/miter_broken.sv | cut -d: -f1); \
	grep -q "summary:   failed assertion .* at scoreboard_pending_2_1_miter.sv:$$line\..* step " $(SCOREBOARD_PENDING)/broken.log
	@echo "prove-scoreboard-pending-2.1-broken: a free subframe_done shows the mutant in the scoreboard, as it must"
