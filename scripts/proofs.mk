# Proofs on the RTL with SymbiYosys

PROOF          := build/formal
RELEASE_DRAIN  := $(PROOF)/release_drain
RELEASE_CUT    := rtl/mac_clock_gate.v rtl/mac_sram_512x64.v rtl/mac_rx_scoreboard.v rtl/mac_reorder_buffer.v \
	rtl/mac_rx_release.v $(wildcard formal/*.v formal/*.sv) formal/release_drain.sby

.PHONY: prove-release-drain prove-release-drain-broken

# The mutant ~drain_active of mac_rx_release, which the bench cannot catch
$(RELEASE_DRAIN)/mutant.v: formal/release_drain_mutant.patch rtl/mac_rx_release.v
	mkdir -p $(@D)
	cp rtl/mac_rx_release.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The same mutant with the term ~issue_active held at 1 as well, which any
# release shows at release_ready
$(RELEASE_DRAIN)/mutant_broken.v: tests/cases/release_ready_issue_stuck.patch $(RELEASE_DRAIN)/mutant.v
	cp $(RELEASE_DRAIN)/mutant.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# Only a finished k-induction passes. A time-out or an unknown step ends
# with another status, and a cover that is not reached fails too, since the
# proof would then hold on a cut that never starts a second release.
prove-release-drain: $(RELEASE_DRAIN)/mutant.v $(RELEASE_CUT)
	sby -f formal/release_drain.sby -d $(RELEASE_DRAIN)/proof proof 2>&1 | tee $(RELEASE_DRAIN)/proof.log
	grep -q "summary: successful proof by k-induction" $(RELEASE_DRAIN)/proof.log
	sby -f formal/release_drain.sby -d $(RELEASE_DRAIN)/reach reach 2>&1 | tee $(RELEASE_DRAIN)/reach.log
	test $$(grep -c "summary:   reached cover statement" $(RELEASE_DRAIN)/reach.log) -eq 2
	@echo "prove-release-drain: the mutant changes no output of mac_rx_release"

prove-release-drain-broken: $(RELEASE_DRAIN)/mutant_broken.v $(RELEASE_CUT)
	sby -f formal/release_drain.sby -d $(RELEASE_DRAIN)/broken broken > $(RELEASE_DRAIN)/broken.log 2>&1; test $$? -eq 2
	line=$$(grep -n "assert (mutant_release_ready == release_ready)" formal/release_drain_miter.sv | cut -d: -f1); \
	grep -q "summary:   failed assertion .* at release_drain_miter.sv:$$line\..* step " $(RELEASE_DRAIN)/broken.log
	@echo "prove-release-drain-broken: the proof fails at release_ready, as it must"

# offset[5] stuck at 1 in mac_rx_scoreboard, on the scoreboard alone
SCOREBOARD_OFFSET := $(PROOF)/scoreboard_offset
SCOREBOARD_CUT    := rtl/mac_clock_gate.v rtl/mac_rx_scoreboard.v formal/clock_gate_cell.v \
	formal/scoreboard_offset_miter.sv formal/scoreboard_offset.sby

.PHONY: prove-scoreboard-offset prove-scoreboard-offset-broken

$(SCOREBOARD_OFFSET)/mutant.v: formal/scoreboard_offset_mutant.patch rtl/mac_rx_scoreboard.v
	mkdir -p $(@D)
	cp rtl/mac_rx_scoreboard.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# Bit 6 stuck at 1 as well, which shuts the window
$(SCOREBOARD_OFFSET)/mutant_broken.v: tests/cases/scoreboard_offset_bit6.patch $(SCOREBOARD_OFFSET)/mutant.v
	cp $(SCOREBOARD_OFFSET)/mutant.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

prove-scoreboard-offset: $(SCOREBOARD_OFFSET)/mutant.v $(SCOREBOARD_CUT)
	sby -f formal/scoreboard_offset.sby -d $(SCOREBOARD_OFFSET)/proof proof 2>&1 | tee $(SCOREBOARD_OFFSET)/proof.log
	grep -q "summary: successful proof by k-induction" $(SCOREBOARD_OFFSET)/proof.log
	@echo "prove-scoreboard-offset: the mutant changes no output of mac_rx_scoreboard"

prove-scoreboard-offset-broken: $(SCOREBOARD_OFFSET)/mutant_broken.v $(SCOREBOARD_CUT)
	sby -f formal/scoreboard_offset.sby -d $(SCOREBOARD_OFFSET)/broken broken > $(SCOREBOARD_OFFSET)/broken.log 2>&1; test $$? -eq 2
	line=$$(grep -n "assert (mutant_header_accept == header_accept)" formal/scoreboard_offset_miter.sv | cut -d: -f1); \
	grep -q "summary:   failed assertion .* at scoreboard_offset_miter.sv:$$line\..* step " $(SCOREBOARD_OFFSET)/broken.log
	@echo "prove-scoreboard-offset-broken: the proof fails at header_accept, as it must"

# held_owed's clear stuck at 1 in mac_tx_mux, on the mux alone
TX_HELD     := $(PROOF)/tx_held
TX_HELD_CUT := rtl/mac_tx_mux.v formal/crc_free.v formal/tx_held_miter.sv formal/tx_held.sby

.PHONY: prove-tx-held prove-tx-held-broken

$(TX_HELD)/mutant.v: formal/tx_held_mutant.patch rtl/mac_tx_mux.v
	mkdir -p $(@D)
	cp rtl/mac_tx_mux.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The held beat never owed, which loses it after a pushed-back start
$(TX_HELD)/mutant_broken.v: tests/cases/tx_held_never_owed.patch $(TX_HELD)/mutant.v
	cp $(TX_HELD)/mutant.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

prove-tx-held: $(TX_HELD)/mutant.v $(TX_HELD_CUT)
	sby -f formal/tx_held.sby -d $(TX_HELD)/proof proof 2>&1 | tee $(TX_HELD)/proof.log
	grep -q "summary: successful proof by k-induction" $(TX_HELD)/proof.log
	sby -f formal/tx_held.sby -d $(TX_HELD)/reach reach 2>&1 | tee $(TX_HELD)/reach.log
	grep -q "summary:   reached cover statement" $(TX_HELD)/reach.log
	@echo "prove-tx-held: the mutant changes no output of mac_tx_mux after reset"

# The copies part in a register before any output, so the register check is
# the one that fails, with a trace from reset
prove-tx-held-broken: $(TX_HELD)/mutant_broken.v $(TX_HELD_CUT)
	sby -f formal/tx_held.sby -d $(TX_HELD)/broken broken > $(TX_HELD)/broken.log 2>&1; test $$? -eq 2
	grep -q "returned FAIL for basecase" $(TX_HELD)/broken.log
	grep -q "summary:   failed assertion .* at tx_held_miter.sv:.* step " $(TX_HELD)/broken.log
	@echo "prove-tx-held-broken: the proof fails with a trace, as it must"

# answer without reset in mac_rx_deaggregator, on the framing unit alone,
# for core resets of two cycles or more
RX_ANSWER     := $(PROOF)/rx_answer
RX_ANSWER_CUT := rtl/mac_clock_gate.v rtl/mac_rx_deaggregator.v formal/clock_gate_cell.v formal/crc_free.v \
	formal/rx_answer_miter.sv formal/rx_answer.sby

.PHONY: prove-rx-answer prove-rx-answer-broken

$(RX_ANSWER)/mutant.v: formal/rx_answer_mutant.patch rtl/mac_rx_deaggregator.v
	mkdir -p $(@D)
	cp rtl/mac_rx_deaggregator.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The same proof with one-cycle resets allowed
$(RX_ANSWER)/miter_broken.sv: tests/cases/rx_answer_one_cycle_reset.patch formal/rx_answer_miter.sv
	mkdir -p $(@D)
	cp formal/rx_answer_miter.sv $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

prove-rx-answer: $(RX_ANSWER)/mutant.v $(RX_ANSWER_CUT)
	sby -f formal/rx_answer.sby -d $(RX_ANSWER)/proof proof 2>&1 | tee $(RX_ANSWER)/proof.log
	grep -q "summary: successful proof by k-induction" $(RX_ANSWER)/proof.log
	sby -f formal/rx_answer.sby -d $(RX_ANSWER)/reach reach 2>&1 | tee $(RX_ANSWER)/reach.log
	grep -q "summary:   reached cover statement" $(RX_ANSWER)/reach.log
	@echo "prove-rx-answer: the mutant changes no output of mac_rx_deaggregator"

prove-rx-answer-broken: $(RX_ANSWER)/mutant.v $(RX_ANSWER)/miter_broken.sv $(RX_ANSWER_CUT)
	sby -f formal/rx_answer.sby -d $(RX_ANSWER)/broken broken > $(RX_ANSWER)/broken.log 2>&1; test $$? -eq 2
	line=$$(grep -n "assert (mutant_ack_request == ack_request)" $(RX_ANSWER)/miter_broken.sv | cut -d: -f1); \
	grep -q "summary:   failed assertion .* at rx_answer_miter.sv:$$line\..* step " $(RX_ANSWER)/broken.log
	@echo "prove-rx-answer-broken: a one-cycle reset shows the mutant at ack_request"

# release_start inverted for drain_slot in mac_rx_release, which is visible:
# a bench on the release cut shows it at header_accept
RELEASE_SLOT     := $(PROOF)/release_slot
RELEASE_SLOT_SIM := rtl/mac_clock_gate.v formal/clock_gate_cell.v formal/sram_free.v rtl/mac_sram_512x64.v \
	rtl/mac_rx_scoreboard.v rtl/mac_reorder_buffer.v rtl/mac_rx_release.v formal/release_cut.v

.PHONY: show-release-slot show-release-slot-broken

$(RELEASE_SLOT)/mutant.v: formal/release_slot_mutant.patch rtl/mac_rx_release.v
	mkdir -p $(@D)
	cp rtl/mac_rx_release.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The mutation undone, under the mutant's name
$(RELEASE_SLOT)/mutant_broken.v: tests/cases/release_slot_reverted.patch $(RELEASE_SLOT)/mutant.v
	cp $(RELEASE_SLOT)/mutant.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

$(RELEASE_SLOT)/release_cut_mutant.v: formal/release_cut.v
	mkdir -p $(@D)
	sed 's/^module release_cut (/module release_cut_mutant (/; s/^    mac_rx_release u_rx_release (/    mac_rx_release_mutant u_rx_release (/' $< > $@

show-release-slot: $(RELEASE_SLOT)/mutant.v $(RELEASE_SLOT)/release_cut_mutant.v $(RELEASE_SLOT_SIM) formal/release_slot_tb.v
	$(call sim_rtl,release_slot_tb,$(RELEASE_SLOT_SIM) $(RELEASE_SLOT)/mutant.v $(RELEASE_SLOT)/release_cut_mutant.v formal/release_slot_tb.v) \
		2>&1 | tee $(RELEASE_SLOT)/show.log
	@echo "show-release-slot: the mutant accepts a header on the draining slot"

show-release-slot-broken: $(RELEASE_SLOT)/mutant_broken.v $(RELEASE_SLOT)/release_cut_mutant.v $(RELEASE_SLOT_SIM) formal/release_slot_tb.v
	$(call sim_rtl,release_slot_tb,$(RELEASE_SLOT_SIM) $(RELEASE_SLOT)/mutant_broken.v $(RELEASE_SLOT)/release_cut_mutant.v formal/release_slot_tb.v) \
		> $(RELEASE_SLOT)/broken.log 2>&1; test $$? -eq 1
	grep -q "the mutant does not show at header_accept" $(RELEASE_SLOT)/broken.log
	@echo "show-release-slot-broken: the bench fails on the unit without the mutation, as it must"
