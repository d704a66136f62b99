# Bench runs of the ECO releases beyond their sign-off bench

# A bench run that release 1.1's bench leaves out because the RTL fails it
# (design review L2): an ACK that frees a subframe whose CRC beat has not
# gone. It fails until the RTL is fixed, and stands in signoff/pending.
ECO_MISS := $(ECO_DIR_1.1)/ack_frees_unsent

.PHONY: check-eco-ack-frees-unsent

check-eco-ack-frees-unsent: $(ECO_SOURCE_1.1)/design.json tests/cases/ack_frees_unsent_subframe.patch
	rm -rf $(ECO_MISS)
	mkdir -p $(ECO_MISS)
	cp -r $(ECO_SOURCE_1.1)/rtl $(ECO_SOURCE_1.1)/tb $(ECO_SOURCE_1.1)/model $(ECO_MISS)/
	patch -d $(ECO_MISS) -p1 < tests/cases/ack_frees_unsent_subframe.patch
	cd $(ECO_MISS) && $(SIM) sim --threads 1 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps --top cheddar_mac_tb \
		-f rtl/files.f -f tb/bench.f $(BENCH_MODELS) +test=acks +period_ns=$(BENCH_PERIOD_NS) > run.log 2>&1 || true
	grep "BENCH FAIL\|^FAIL\|retransmission" $(ECO_MISS)/run.log | head -n 3 || true
	tail -n 1 $(ECO_MISS)/run.log | grep -qx 'BENCH PASS'
