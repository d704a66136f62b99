# Mutant survivors of release 2.2, a bench for the one that shows and a proof
# for the one that does not

R22_SOURCE ?= build/release_2_2/source
FORMAL_2_2 := build/formal_2_2

# pending's clear stuck at 1 in mac_rx_scoreboard, on the framing and scoreboard pair
PENDING_2_2     := $(FORMAL_2_2)/scoreboard_pending
PENDING_2_2_RTL := $(addprefix $(PENDING_2_2)/rtl/,mac_clock_gate.v mac_crc32_d64.v mac_crc8_d56.v \
	mac_rx_deaggregator.v mac_rx_scoreboard.v)
PENDING_2_2_SIM := $(PENDING_2_2_RTL) formal/clock_gate_cell.v

.PHONY: show-scoreboard-pending-2.2 show-scoreboard-pending-2.2-broken

# The patched copy is rebuilt as a whole, so its design file stands for every
# module in it
$(PENDING_2_2_RTL): $(R22_SOURCE)/design.json
	mkdir -p $(@D)
	cp $(R22_SOURCE)/rtl/$(@F) $@

$(PENDING_2_2)/mutant.v: formal/scoreboard_pending_2_2_mutant.patch $(PENDING_2_2)/rtl/mac_rx_scoreboard.v
	cp $(PENDING_2_2)/rtl/mac_rx_scoreboard.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The mutation undone, under the mutant's name
$(PENDING_2_2)/mutant_broken.v: tests/cases/scoreboard_pending_2_2_reverted.patch $(PENDING_2_2)/mutant.v
	cp $(PENDING_2_2)/mutant.v $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The whole block with the mutant scoreboard in place of the original
# The patches add no file, so the root's list names the copy's files too,
# and it is there before make has written the copy
PENDING_2_2_BLOCK     := $(addprefix $(R22_SOURCE)/,$(filter-out rtl/mac_rx_scoreboard.v,$(shell cat rtl/files.f)))
PENDING_2_2_BLOCK_SIM := $(PENDING_2_2_BLOCK) $(BENCH_MODELS) formal/scoreboard_pending_2_2_block_tb.v

$(PENDING_2_2)/block/mac_rx_scoreboard.v: $(PENDING_2_2)/mutant.v
	mkdir -p $(@D)
	sed 's/^module mac_rx_scoreboard_mutant #(/module mac_rx_scoreboard #(/' $< > $@

# The pair side by side, then the block, whose host must get subframe 130
# from release 2.2 and must not from the mutant
show-scoreboard-pending-2.2: $(R22_SOURCE)/design.json $(PENDING_2_2)/mutant.v $(PENDING_2_2)/block/mac_rx_scoreboard.v $(PENDING_2_2_SIM) \
		formal/scoreboard_pending_2_2_tb.v formal/scoreboard_pending_2_2_block_tb.v formal/scoreboard_pending_2_2_frames.vh
	$(call sim_rtl,scoreboard_pending_2_2_tb,$(PENDING_2_2_SIM) $(PENDING_2_2)/mutant.v formal/scoreboard_pending_2_2_tb.v) \
		2>&1 | tee $(PENDING_2_2)/show.log
	$(call sim_rtl,scoreboard_pending_2_2_block_tb,$(R22_SOURCE)/rtl/mac_rx_scoreboard.v $(PENDING_2_2_BLOCK_SIM)) \
		2>&1 | tee $(PENDING_2_2)/block.log
	$(call sim_rtl,scoreboard_pending_2_2_block_tb,$(PENDING_2_2)/block/mac_rx_scoreboard.v $(PENDING_2_2_BLOCK_SIM)) \
		> $(PENDING_2_2)/block_mutant.log 2>&1; test $$? -eq 1
	grep -q "the host never gets subframe 130" $(PENDING_2_2)/block_mutant.log
	@echo "show-scoreboard-pending-2.2: the mutant holds head at the base of a failed move, and the block drops subframe 130"

show-scoreboard-pending-2.2-broken: $(PENDING_2_2)/mutant_broken.v $(PENDING_2_2_SIM) formal/scoreboard_pending_2_2_tb.v \
		formal/scoreboard_pending_2_2_frames.vh
	$(call sim_rtl,scoreboard_pending_2_2_tb,$(PENDING_2_2_SIM) $(PENDING_2_2)/mutant_broken.v formal/scoreboard_pending_2_2_tb.v) \
		> $(PENDING_2_2)/broken.log 2>&1; test $$? -eq 1
	grep -q "the mutant does not show at rx_head" $(PENDING_2_2)/broken.log
	@echo "show-scoreboard-pending-2.2-broken: the bench fails on the scoreboard without the mutation, as it must"

# The retry flag and number of a subframe loaded from an untaken header in
# mac_tx_mux, on the mux alone
TX_RETRY_2_2     := $(FORMAL_2_2)/tx_retry
TX_RETRY_2_2_RTL := $(TX_RETRY_2_2)/rtl/mac_tx_mux.v
TX_RETRY_2_2_CUT := $(TX_RETRY_2_2_RTL) formal/crc_free.v formal/tx_retry_2_2_miter.sv formal/tx_retry_2_2.sby

.PHONY: prove-tx-retry-2.2 prove-tx-retry-2.2-broken

$(TX_RETRY_2_2_RTL): $(R22_SOURCE)/design.json
	mkdir -p $(@D)
	cp $(R22_SOURCE)/rtl/$(@F) $@

$(TX_RETRY_2_2)/mutant.v: formal/tx_retry_2_2_mutant.patch $(TX_RETRY_2_2_RTL)
	cp $(TX_RETRY_2_2_RTL) $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# The miter without the first reset, and without the lemmas that hold only
# after one
$(TX_RETRY_2_2)/miter_broken.sv: tests/cases/tx_retry_2_2_no_reset.patch formal/tx_retry_2_2_miter.sv
	mkdir -p $(@D)
	cp formal/tx_retry_2_2_miter.sv $@.tmp
	patch -s $@.tmp < $<
	mv $@.tmp $@

# Only a finished k-induction passes, and the cover must be reached, since
# the proof would also hold on a cut whose copies never part
prove-tx-retry-2.2: $(TX_RETRY_2_2)/mutant.v $(TX_RETRY_2_2_CUT)
	sby -f formal/tx_retry_2_2.sby -d $(TX_RETRY_2_2)/proof proof 2>&1 | tee $(TX_RETRY_2_2)/proof.log
	grep -q "summary: successful proof by k-induction" $(TX_RETRY_2_2)/proof.log
	sby -f formal/tx_retry_2_2.sby -d $(TX_RETRY_2_2)/reach reach 2>&1 | tee $(TX_RETRY_2_2)/reach.log
	grep -q "summary:   reached cover statement" $(TX_RETRY_2_2)/reach.log
	@echo "prove-tx-retry-2.2: the mutant changes no output of mac_tx_mux after reset"

# A power-up state with a stale header flag over an empty data path register
# lets the mutant load a number that no header carries, and the CRC beat
# after it shows that number at tx_sent_seq
prove-tx-retry-2.2-broken: $(TX_RETRY_2_2)/mutant.v $(TX_RETRY_2_2)/miter_broken.sv $(TX_RETRY_2_2_CUT)
	sby -f formal/tx_retry_2_2.sby -d $(TX_RETRY_2_2)/broken broken > $(TX_RETRY_2_2)/broken.log 2>&1; test $$? -eq 2
	grep -q "returned FAIL for basecase" $(TX_RETRY_2_2)/broken.log
	line=$$(grep -n "assert (mutant_tx_sent_seq == tx_sent_seq)" $(TX_RETRY_2_2)/miter_broken.sv | cut -d: -f1); \
	grep -q "summary:   failed assertion .* at tx_retry_2_2_miter.sv:$$line\..* step " $(TX_RETRY_2_2)/broken.log
	@echo "prove-tx-retry-2.2-broken: without the first reset the mutant shows at tx_sent_seq, as it must"
