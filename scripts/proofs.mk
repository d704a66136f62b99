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
