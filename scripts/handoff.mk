# Read-back of the hand-off views, and its self-test

HANDOFF_CHECKS   := build/checks/handoff
HANDOFF_SELFTEST := $(HANDOFF_CHECKS)/selftest
HANDOFF_VIEWS     = $(addprefix $(HANDOFF)/cheddar_mac,.gds .lef .v _pg.v .sdc) \
	$(foreach corner,$(CORNERS),$(HANDOFF)/cheddar_mac_$(corner).lib $(HANDOFF)/cheddar_mac_$(corner).spef)

# The sign-off run to compare with, and the checkout it ran in
HANDOFF_SIGNOFF      ?= build/signoff/cheddar_mac
HANDOFF_SIGNOFF_ROOT ?= .
# The extraction that the views must equal: sign-off's, or for a filled
# layout the project's extraction with fill, under the same names
HANDOFF_PARASITICS   ?= $(HANDOFF_SIGNOFF)/parasitics
SIGNOFF_SPEF_slow    := slow_1p08V_125C
SIGNOFF_SPEF_typical := typ_1p20V_25C
SIGNOFF_SPEF_fast    := fast_1p32V_m40C

# The view must time every port within 5 ps of flat timing. That is an
# eighth of the 40 ps hold slack at the fast corner, and of the ECO margin.
LIBERTY_TOLERANCE := 0.005
SPEF_CAP_TOLERANCE := 0.01
SPEF_SLACK_TOLERANCE := 0.005

PYTHON ?= python3

.PHONY: check-handoff check-handoff-lef check-handoff-liberty check-handoff-spef check-handoff-identity
.PHONY: check-handoff-selftest

check-handoff: check-handoff-lef check-handoff-liberty check-handoff-spef check-handoff-identity

# Timing sessions: flat with the hand-off netlist, or the view in a wrapper
handoff_timing = CORNER=$(1) TIMING_TABLE=$(2) TIMING_NETLIST=$(3) TIMING_TOP=$(4) TIMING_SDC=$(5) $(6) \
	$(PNR_RUN) scripts/handoff_timing.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; false; }

# LEF
$(HANDOFF_CHECKS)/lef.txt: scripts/handoff_lef.tcl $(HANDOFF)/cheddar_mac.lef
	mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_TOP=cheddar_mac HANDOFF_LEF=$(HANDOFF)/cheddar_mac.lef HANDOFF_TABLE=$@ \
		$(PNR_RUN) scripts/handoff_lef.tcl > $(HANDOFF_CHECKS)/lef.log 2>&1 || { tail -n 5 $(HANDOFF_CHECKS)/lef.log; false; }

check-handoff-lef: scripts/handoff_lef.py $(HANDOFF_CHECKS)/lef.txt $(LAYOUT)/7_final.def
	$(PYTHON) scripts/handoff_lef.py --table $(HANDOFF_CHECKS)/lef.txt --def $(LAYOUT)/7_final.def \
		--settings flow/settings.tcl --report $(HANDOFF_CHECKS)/lef_result.txt

# Liberty, against flat timing with the same boundary
$(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_CHECKS)/ports.sdc &: scripts/handoff_ports.py $(HANDOFF)/cheddar_mac.v $(HANDOFF)/cheddar_mac.sdc
	mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON) scripts/handoff_ports.py --netlist $(HANDOFF)/cheddar_mac.v --sdc $(HANDOFF)/cheddar_mac.sdc \
		--wrapper $(HANDOFF_CHECKS)/wrapper.v --ports-sdc $(HANDOFF_CHECKS)/ports.sdc

$(HANDOFF_CHECKS)/flat_%.txt: scripts/handoff_timing.tcl $(HANDOFF_CHECKS)/ports.sdc $(HANDOFF)/cheddar_mac_%.spef
	$(call handoff_timing,$*,$@,$(HANDOFF)/cheddar_mac.v,cheddar_mac,$(HANDOFF_CHECKS)/ports.sdc,TIMING_SPEF=$(HANDOFF)/cheddar_mac_$*.spef)

$(HANDOFF_CHECKS)/view_%.txt: scripts/handoff_timing.tcl $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF)/cheddar_mac_%.lib
	$(call handoff_timing,$*,$@,$(HANDOFF_CHECKS)/wrapper.v,cheddar_mac_top,$(HANDOFF_CHECKS)/ports.sdc,TIMING_MODEL=$(HANDOFF)/cheddar_mac_$*.lib)

check-handoff-liberty: scripts/handoff_liberty.py $(foreach corner,$(CORNERS),$(HANDOFF_CHECKS)/flat_$(corner).txt $(HANDOFF_CHECKS)/view_$(corner).txt)
	status=0; \
	for corner in $(CORNERS); do \
		$(PYTHON) scripts/handoff_liberty.py --corner $$corner --flat $(HANDOFF_CHECKS)/flat_$$corner.txt \
			--model $(HANDOFF_CHECKS)/view_$$corner.txt --liberty $(HANDOFF)/cheddar_mac_$$corner.lib \
			--tolerance $(LIBERTY_TOLERANCE) --report $(HANDOFF_CHECKS)/liberty_$$corner.txt || status=1; \
	done; \
	test $$status -eq 0

# SPEF, against sign-off's extraction, each timed with the hand-off constraints
$(HANDOFF_CHECKS)/sdc_handoff_%.txt: scripts/handoff_timing.tcl $(HANDOFF)/cheddar_mac.sdc $(HANDOFF)/cheddar_mac_%.spef
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_timing,$*,$@,$(HANDOFF)/cheddar_mac.v,cheddar_mac,$(HANDOFF)/cheddar_mac.sdc,TIMING_SPEF=$(HANDOFF)/cheddar_mac_$*.spef)

$(HANDOFF_CHECKS)/sdc_signoff_%.txt: scripts/handoff_timing.tcl $(HANDOFF)/cheddar_mac.sdc
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_timing,$*,$@,$(HANDOFF)/cheddar_mac.v,cheddar_mac,$(HANDOFF)/cheddar_mac.sdc,TIMING_SPEF=$(HANDOFF_PARASITICS)/$(SIGNOFF_SPEF_$*).spef)

check-handoff-spef: scripts/handoff_spef.py $(foreach corner,$(CORNERS),$(HANDOFF_CHECKS)/sdc_handoff_$(corner).txt $(HANDOFF_CHECKS)/sdc_signoff_$(corner).txt)
	status=0; \
	for corner in $(CORNERS); do \
		case $$corner in slow) name=$(SIGNOFF_SPEF_slow);; typical) name=$(SIGNOFF_SPEF_typical);; fast) name=$(SIGNOFF_SPEF_fast);; esac; \
		$(PYTHON) scripts/handoff_spef.py --corner $$corner --handoff $(HANDOFF)/cheddar_mac_$$corner.spef \
			--signoff $(HANDOFF_PARASITICS)/$$name.spef \
			--handoff-timing $(HANDOFF_CHECKS)/sdc_handoff_$$corner.txt --signoff-timing $(HANDOFF_CHECKS)/sdc_signoff_$$corner.txt \
			--cap-tolerance $(SPEF_CAP_TOLERANCE) --slack-tolerance $(SPEF_SLACK_TOLERANCE) \
			--report $(HANDOFF_CHECKS)/spef_$$corner.txt || status=1; \
	done; \
	test $$status -eq 0

# Netlists and GDS, against the files that sign-off checked
check-handoff-identity: scripts/handoff_identity.py $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON) scripts/handoff_identity.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
		--signoff-root $(HANDOFF_SIGNOFF_ROOT) --report $(HANDOFF_CHECKS)/identity.txt

# Every check on a broken copy of a view
# Each step expects exit 1 and the failure line that the broken copy causes.
check-handoff-selftest: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_CHECKS)/ports.sdc \
		$(HANDOFF_CHECKS)/flat_slow.txt $(HANDOFF_CHECKS)/sdc_signoff_slow.txt
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)

	sed -e '0,/RECT  1964.54 1394.1 1964.74 1394.82/s//RECT  1965.54 1394.1 1965.74 1394.82/' \
		-e '/^    LAYER Metal4 ;/,/^    LAYER Metal5 ;/{/RECT/d}' $(HANDOFF)/cheddar_mac.lef > $(HANDOFF_SELFTEST)/moved.lef
	HANDOFF_TOP=cheddar_mac HANDOFF_LEF=$(HANDOFF_SELFTEST)/moved.lef HANDOFF_TABLE=$(HANDOFF_SELFTEST)/lef.txt \
		$(PNR_RUN) scripts/handoff_lef.tcl > $(HANDOFF_SELFTEST)/lef_table.log 2>&1
	$(PYTHON) scripts/handoff_lef.py --table $(HANDOFF_SELFTEST)/lef.txt --def $(LAYOUT)/7_final.def \
		--settings flow/settings.tcl --report $(HANDOFF_SELFTEST)/lef_result.txt > $(HANDOFF_SELFTEST)/lef.log 2>&1; test $$? -eq 1
	grep "^FAIL  398 of 399 signal pins at the DEF's position, off: axi_araddr\[0\]" $(HANDOFF_SELFTEST)/lef.log
	grep "^FAIL  Metal4 blocked over 0.000%" $(HANDOFF_SELFTEST)/lef.log
	head -n 20 $(HANDOFF_CHECKS)/lef.txt > $(HANDOFF_SELFTEST)/lef_cut.txt
	$(PYTHON) scripts/handoff_lef.py --table $(HANDOFF_SELFTEST)/lef_cut.txt --def $(LAYOUT)/7_final.def \
		--settings flow/settings.tcl --report $(HANDOFF_SELFTEST)/lef_cut_result.txt > $(HANDOFF_SELFTEST)/lef_cut.log 2>&1; test $$? -eq 1
	grep "^LEF FAIL cannot read the inputs: .* is cut short" $(HANDOFF_SELFTEST)/lef_cut.log

	awk -f tests/cases/liberty_setup_shifted.awk $(HANDOFF)/cheddar_mac_slow.lib > $(HANDOFF_SELFTEST)/shifted_slow.lib
	$(call handoff_timing,slow,$(HANDOFF_SELFTEST)/view_shifted.txt,$(HANDOFF_CHECKS)/wrapper.v,cheddar_mac_top,$(HANDOFF_CHECKS)/ports.sdc,TIMING_MODEL=$(HANDOFF_SELFTEST)/shifted_slow.lib)
	$(PYTHON) scripts/handoff_liberty.py --corner slow --flat $(HANDOFF_CHECKS)/flat_slow.txt \
		--model $(HANDOFF_SELFTEST)/view_shifted.txt --liberty $(HANDOFF_SELFTEST)/shifted_slow.lib \
		--tolerance $(LIBERTY_TOLERANCE) --report $(HANDOFF_SELFTEST)/liberty.txt > $(HANDOFF_SELFTEST)/liberty.log 2>&1; test $$? -eq 1
	grep "^outside: phy_rx_valid setup .*(-100.0 ps)" $(HANDOFF_SELFTEST)/liberty.log
	grep "^LIBERTY FAIL slow: 1 arcs outside" $(HANDOFF_SELFTEST)/liberty.log

	sed -e 's/^\*C_UNIT .*/*C_UNIT 2.24 PF/' $(HANDOFF)/cheddar_mac_slow.spef > $(HANDOFF_SELFTEST)/doubled_slow.spef
	$(call handoff_timing,slow,$(HANDOFF_SELFTEST)/sdc_doubled.txt,$(HANDOFF)/cheddar_mac.v,cheddar_mac,$(HANDOFF)/cheddar_mac.sdc,TIMING_SPEF=$(HANDOFF_SELFTEST)/doubled_slow.spef)
	$(PYTHON) scripts/handoff_spef.py --corner slow --handoff $(HANDOFF_SELFTEST)/doubled_slow.spef \
		--signoff $(HANDOFF_PARASITICS)/$(SIGNOFF_SPEF_slow).spef \
		--handoff-timing $(HANDOFF_SELFTEST)/sdc_doubled.txt --signoff-timing $(HANDOFF_CHECKS)/sdc_signoff_slow.txt \
		--cap-tolerance $(SPEF_CAP_TOLERANCE) --slack-tolerance $(SPEF_SLACK_TOLERANCE) \
		--report $(HANDOFF_SELFTEST)/spef.txt > $(HANDOFF_SELFTEST)/spef.log 2>&1; test $$? -eq 1
	grep "^total capacitance .*(+100.00%)" $(HANDOFF_SELFTEST)/spef.log
	grep "^SPEF FAIL slow: [1-9][0-9]* nets outside 1.0%, 2 worst slacks off" $(HANDOFF_SELFTEST)/spef.log

	mkdir -p $(HANDOFF_SELFTEST)/views
	sed -e '0,/^ sg13g2_inv_1 /s// sg13g2_inv_2 /' $(HANDOFF)/cheddar_mac.v > $(HANDOFF_SELFTEST)/views/cheddar_mac.v
	ln -sf $(abspath $(HANDOFF))/cheddar_mac_pg.v $(HANDOFF_SELFTEST)/views/cheddar_mac_pg.v
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; open(sys.argv[2], "wb").write(data)' \
		$(HANDOFF)/cheddar_mac.gds $(HANDOFF_SELFTEST)/views/cheddar_mac.gds
	$(PYTHON) scripts/handoff_identity.py --handoff $(HANDOFF_SELFTEST)/views --signoff $(HANDOFF_SIGNOFF) \
		--signoff-root $(HANDOFF_SIGNOFF_ROOT) --report $(HANDOFF_SELFTEST)/identity.txt > $(HANDOFF_SELFTEST)/identity.log 2>&1; test $$? -eq 1
	grep "^FAIL  netlist .*: instance .* differs" $(HANDOFF_SELFTEST)/identity.log
	grep "^FAIL  GDS .*\(the layouts differ\|cannot be compared\)" $(HANDOFF_SELFTEST)/identity.log
	grep "^PASS  supply netlist" $(HANDOFF_SELFTEST)/identity.log
	@echo "check-handoff-selftest: every check failed on its broken view"
