# An ACK that frees a subframe in flight (design review L2) on each release

# Release 1.2's bench runs ack_in_flight on the RTL of each release. Releases
# 1.0 and 1.1 keep the fault as their erratum, so their runs fail, and
# check-eco-ack-frees-unsent asks for that outcome: the fault's message as
# the first failure on 1.0 and 1.1, and BENCH PASS on 1.2.
ECO_1_1_SOURCE   ?= build/eco/source
ECO_1_2_SOURCE   ?= build/eco_1_2/source
IN_FLIGHT        := build/ack_frees_unsent
IN_FLIGHT_RUN    := ack_in_flight
IN_FLIGHT_FAULT  := ^BENCH FAIL: .*: retransmission of seq [0-9]* with nothing queued
IN_FLIGHT_RTL_1.0 := rtl
IN_FLIGHT_RTL_1.1 := $(ECO_1_1_SOURCE)/rtl
IN_FLIGHT_RTL_1.2 := $(ECO_1_2_SOURCE)/rtl
IN_FLIGHT_RELEASES := 1.0 1.1 1.2

.PHONY: check-eco-ack-frees-unsent $(addprefix check-eco-ack-frees-unsent-,$(IN_FLIGHT_RELEASES)) \
	$(addprefix ack-frees-unsent-run-,$(IN_FLIGHT_RELEASES))

# The release's RTL beside release 1.2's bench and model, and one run
$(addprefix ack-frees-unsent-run-,$(IN_FLIGHT_RELEASES)): ack-frees-unsent-run-%: $(ECO_1_1_SOURCE)/design.json $(ECO_1_2_SOURCE)/design.json
	rm -rf $(IN_FLIGHT)/$*
	mkdir -p $(IN_FLIGHT)/$*
	cp -r $(IN_FLIGHT_RTL_$*) $(IN_FLIGHT)/$*/rtl
	cp -r $(ECO_1_2_SOURCE)/tb $(ECO_1_2_SOURCE)/model $(IN_FLIGHT)/$*/
	$(call bench_run,$(IN_FLIGHT)/$*,$(IN_FLIGHT_RUN),run.log) || true
	grep -m 1 "^BENCH FAIL" $(IN_FLIGHT)/$*/run.log || tail -n 1 $(IN_FLIGHT)/$*/run.log

# Passes where the release is free of the fault, so only on 1.2
$(addprefix check-eco-ack-frees-unsent-,$(IN_FLIGHT_RELEASES)): check-eco-ack-frees-unsent-%: ack-frees-unsent-run-%
	tail -n 1 $(IN_FLIGHT)/$*/run.log | grep -qx 'BENCH PASS'

check-eco-ack-frees-unsent: $(addprefix ack-frees-unsent-run-,$(IN_FLIGHT_RELEASES))
	grep -q "$(IN_FLIGHT_FAULT)" $(IN_FLIGHT)/1.0/run.log
	grep -q "$(IN_FLIGHT_FAULT)" $(IN_FLIGHT)/1.1/run.log
	tail -n 1 $(IN_FLIGHT)/1.2/run.log | grep -qx 'BENCH PASS'
	@echo "ack freeing a subframe in flight: fails on 1.0 and 1.1 as their erratum, passes on 1.2"

# ACKs inside our open frame (design review G9) on each release

# Release 1.4's bench runs ack_in_open_frame on the RTL of each release.
# Releases 1.0 to 1.3 send a retransmission that the ACK freed, so
# check-eco-ack-in-open-frame asks for that fault as the first failure on
# each of them, and for BENCH PASS on 1.4.
ECO_1_3_SOURCE      ?= build/eco_1_3/source
ECO_1_4_SOURCE      ?= build/eco_1_4/source
OPEN_FRAME          := build/ack_in_open_frame
OPEN_FRAME_RUN      := ack_in_open_frame
OPEN_FRAME_FAULT    := ^BENCH FAIL: .*: retransmission of seq [0-9]* after the ACK that freed it
OPEN_FRAME_RTL_1.0  := rtl
OPEN_FRAME_RTL_1.1  := $(ECO_1_1_SOURCE)/rtl
OPEN_FRAME_RTL_1.2  := $(ECO_1_2_SOURCE)/rtl
OPEN_FRAME_RTL_1.3  := $(ECO_1_3_SOURCE)/rtl
OPEN_FRAME_RTL_1.4  := $(ECO_1_4_SOURCE)/rtl
OPEN_FRAME_FAULTY   := 1.0 1.1 1.2 1.3
OPEN_FRAME_RELEASES := $(OPEN_FRAME_FAULTY) 1.4

.PHONY: check-eco-ack-in-open-frame $(addprefix ack-in-open-frame-run-,$(OPEN_FRAME_RELEASES))

# The release's RTL beside release 1.4's bench and model, and one run
$(addprefix ack-in-open-frame-run-,$(OPEN_FRAME_RELEASES)): ack-in-open-frame-run-%: $(ECO_1_1_SOURCE)/design.json \
		$(ECO_1_2_SOURCE)/design.json $(ECO_1_3_SOURCE)/design.json $(ECO_1_4_SOURCE)/design.json
	rm -rf $(OPEN_FRAME)/$*
	mkdir -p $(OPEN_FRAME)/$*
	cp -r $(OPEN_FRAME_RTL_$*) $(OPEN_FRAME)/$*/rtl
	cp -r $(ECO_1_4_SOURCE)/tb $(ECO_1_4_SOURCE)/model $(OPEN_FRAME)/$*/
	$(call bench_run,$(OPEN_FRAME)/$*,$(OPEN_FRAME_RUN),run.log) || true
	grep -m 1 "^BENCH FAIL" $(OPEN_FRAME)/$*/run.log || tail -n 1 $(OPEN_FRAME)/$*/run.log

# The fault must be the first failure, so a release that fails for another
# reason first does not count
check-eco-ack-in-open-frame: $(addprefix ack-in-open-frame-run-,$(OPEN_FRAME_RELEASES))
	for release in $(OPEN_FRAME_FAULTY); do \
		grep -m 1 "^BENCH FAIL" $(OPEN_FRAME)/$$release/run.log | grep -q "$(OPEN_FRAME_FAULT)" || \
			{ echo "release $$release: the fault is not the first failure"; exit 1; }; \
	done
	tail -n 1 $(OPEN_FRAME)/1.4/run.log | grep -qx 'BENCH PASS' || { echo "release 1.4 does not pass"; exit 1; }
	@echo "ACK inside our open frame: 1.0 to 1.3 send the freed retransmission, 1.4 passes"

# A frame left open after a drop (design review I7) on release 1.4

# The first fix of G9 in release 1.4 could leave our frame open without bound
# when its drop left nothing to follow a CRC beat sent without end. Its RTL
# patch is kept in eco/1.4/before_i7, where the ECO's wildcard does not see
# it. check-eco-open-frame-ends asks release 1.4's ack_in_open_frame run for
# that fault as the first failure on the first fix, and for BENCH PASS on
# the current 1.4, whose run is that of check-eco-ack-in-open-frame.
OPEN_FRAME_ENDS       := build/ack_in_open_frame_ends
OPEN_FRAME_ENDS_PATCH := eco/1.4/before_i7/rtl.patch
OPEN_FRAME_ENDS_FAULT := ^BENCH FAIL: .*: data frame not ended within [0-9]* cycles

.PHONY: check-eco-open-frame-ends open-frame-ends-run

# The first fix's RTL beside release 1.4's bench and model, and one run
open-frame-ends-run: $(ECO_1_3_SOURCE)/design.json $(ECO_1_4_SOURCE)/design.json $(OPEN_FRAME_ENDS_PATCH)
	rm -rf $(OPEN_FRAME_ENDS)
	mkdir -p $(OPEN_FRAME_ENDS)
	cp -r $(ECO_1_3_SOURCE)/rtl $(OPEN_FRAME_ENDS)/rtl
	patch -d $(OPEN_FRAME_ENDS) -p1 --no-backup-if-mismatch < $(OPEN_FRAME_ENDS_PATCH)
	cp -r $(ECO_1_4_SOURCE)/tb $(ECO_1_4_SOURCE)/model $(OPEN_FRAME_ENDS)/
	$(call bench_run,$(OPEN_FRAME_ENDS),$(OPEN_FRAME_RUN),run.log) || true
	grep -m 1 "^BENCH FAIL" $(OPEN_FRAME_ENDS)/run.log || tail -n 1 $(OPEN_FRAME_ENDS)/run.log

check-eco-open-frame-ends: open-frame-ends-run ack-in-open-frame-run-1.4
	grep -m 1 "^BENCH FAIL" $(OPEN_FRAME_ENDS)/run.log | grep -q "$(OPEN_FRAME_ENDS_FAULT)" || \
		{ echo "first 1.4 fix: the open frame is not the first failure"; exit 1; }
	tail -n 1 $(OPEN_FRAME)/1.4/run.log | grep -qx 'BENCH PASS' || { echo "release 1.4 does not pass"; exit 1; }
	@echo "frame left open after a drop: the first 1.4 fix leaves it open, 1.4 ends it with the close beat"
