# The project's own sign-off checks, and make signoff

include tools/sim.mk

CHECKS         := build/checks
SELFTEST       := $(CHECKS)/selftest
SIGNOFF_OUT    := build/signoff/cheddar_mac
SIGNOFF_SLOW   := $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C
FINAL_DEF      ?= build/layout/7_final.def
FINAL_NETLIST  ?= build/layout/7_final.v
FINAL_GDS      ?= build/layout/final.gds
FLOORPLAN_DEF  ?= build/layout/1_floorplan.def
PLACED_NETLIST ?= build/layout/3_place.v
CHECK_MODES    := func shift
CHECK_CORNERS  := slow typical fast
PYTHON         ?= python3
PYTHON_EXE     ?= python3
OPENROAD       ?= openroad

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECK_RTL := $(shell grep -v -e '^\s*$$' -e '^\s*//' -e '^\s*\#' rtl/files.f 2>/dev/null)
LAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

# Checkpoints from the clock tree on, as the layout flow leaves them
CHECKPOINTS = $(sort $(notdir $(basename $(wildcard build/layout/[4-9]_*.odb))))

# Plusargs of the scan testbench from a chain table
chain_plusargs = $$(awk '!/^\#/ { printf "+length%d=%d +inverted%d=%d ", $$1, $$2, $$1, $$3 }' $(1))

CHECK_TARGETS := check-scan check-scan-lengths check-reset-rtl check-reset-netlist check-clock-slew check-topmetal2 check-handoff \
	check-utilization check-clock-tree check-layer-rc check-slack-correlation

.PHONY: signoff checks checks-selftest $(CHECK_TARGETS)

# Whole sign-off of release 1.0 and of each ECO release, and on release 1.3
# the project's timing with fill, which stands in where sign-off's extraction
# leaves the fill out
# Each command runs alone, and the checks run even when it fails, so that one
# run shows every miss. Only SIGNOFF PASS counts, since an open item still
# exits 0. The sub-make has a line of its own, because make -n runs every
# line that calls it. SIGNOFF_FLAGS=--record renews the record of the main
# figures in the same run, after a change that moves them.
signoff: final eco eco-1.2 eco-1.3 eco-1.4 release-2.0 release-2.1 release-2.2
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/signoff.misses
	flock build/signoff.lock signoff run signoff/cheddar_mac.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff.log; \
	tail -n 1 $(CHECKS)/signoff.log | grep -q "^SIGNOFF PASS" || echo "sign-off" >> $(CHECKS)/signoff.misses
	$(MAKE) -k checks || echo "checks" >> $(CHECKS)/signoff.misses
	flock build/signoff.lock signoff run $(ECO_CONFIG_1.1) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_eco.log; \
	tail -n 1 $(CHECKS)/signoff_eco.log | grep -q "^SIGNOFF PASS" || echo "ECO sign-off" >> $(CHECKS)/signoff.misses
	$(MAKE) -k eco-checks || echo "ECO checks" >> $(CHECKS)/signoff.misses
	$(MAKE) check-eco-ack-frees-unsent || echo "ACK freeing an unsent subframe" >> $(CHECKS)/signoff.misses
	flock build/signoff.lock signoff run $(ECO_CONFIG_1.2) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_eco_1_2.log; \
	tail -n 1 $(CHECKS)/signoff_eco_1_2.log | grep -q "^SIGNOFF PASS" || echo "ECO 1.2 sign-off" >> $(CHECKS)/signoff.misses
	$(MAKE) -k eco-checks-1.2 || echo "ECO 1.2 checks" >> $(CHECKS)/signoff.misses
	flock build/signoff.lock signoff run $(ECO_CONFIG_1.3) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_eco_1_3.log; \
	tail -n 1 $(CHECKS)/signoff_eco_1_3.log | grep -q "^SIGNOFF PASS" || echo "ECO 1.3 sign-off" >> $(CHECKS)/signoff.misses
	$(MAKE) eco-fill-checks-1.3 || echo "ECO 1.3 timing with fill" >> $(CHECKS)/signoff.misses
	$(MAKE) -k eco-checks-1.3 || echo "ECO 1.3 checks" >> $(CHECKS)/signoff.misses
	flock build/signoff.lock signoff run $(ECO_CONFIG_1.4) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_eco_1_4.log; \
	tail -n 1 $(CHECKS)/signoff_eco_1_4.log | grep -q "^SIGNOFF PASS" || echo "ECO 1.4 sign-off" >> $(CHECKS)/signoff.misses
	$(MAKE) eco-fill-checks-1.4 || echo "ECO 1.4 timing with fill" >> $(CHECKS)/signoff.misses
	$(MAKE) -k eco-checks-1.4 || echo "ECO 1.4 checks" >> $(CHECKS)/signoff.misses
	$(MAKE) check-eco-ack-in-open-frame || echo "ACK inside our open frame" >> $(CHECKS)/signoff.misses
	$(MAKE) check-eco-open-frame-ends || echo "frame left open after a drop" >> $(CHECKS)/signoff.misses
	$(MAKE) check-eco-masks-1.4 check-eco-masks-broken-1.4 || echo "ECO 1.4 masks" >> $(CHECKS)/signoff.misses
	$(MAKE) check-fill-chip-1.4 check-fill-chip-broken-1.4 || echo "ECO 1.4 chip fill" >> $(CHECKS)/signoff.misses
	flock build/signoff.lock signoff run $(R20_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_2_0.log; \
	tail -n 1 $(CHECKS)/signoff_2_0.log | grep -q "^SIGNOFF PASS" || echo "2.0 sign-off" >> $(CHECKS)/signoff.misses
	$(MAKE) fill-checks-2.0 || echo "2.0 timing with fill" >> $(CHECKS)/signoff.misses
	$(MAKE) -k checks-2.0 || echo "2.0 checks" >> $(CHECKS)/signoff.misses
	$(MAKE) check-fill-chip-2.0 check-fill-chip-broken-2.0 check-fill-topmetal2-2.0 || echo "2.0 chip fill" >> $(CHECKS)/signoff.misses
	$(MAKE) place-correlation-2.0 || echo "2.0 placement correlation" >> $(CHECKS)/signoff.misses
	$(MAKE) signoff-2.1 || echo "release 2.1" >> $(CHECKS)/signoff.misses
	$(MAKE) signoff-2.2 || echo "release 2.2" >> $(CHECKS)/signoff.misses
	cat $(CHECKS)/signoff.misses 2>/dev/null || true
	test ! -s $(CHECKS)/signoff.misses

# Release 2.1's part of the whole sign-off, which also runs alone. Its
# frozen check reads release 1.4's final database, hence eco-1.4.
.PHONY: signoff-2.1
signoff-2.1: release-2.1 eco-1.4
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/signoff_2_1.misses
	flock build/signoff.lock signoff run $(R21_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_2_1.log; \
	tail -n 1 $(CHECKS)/signoff_2_1.log | grep -q "^SIGNOFF PASS" || echo "2.1 sign-off" >> $(CHECKS)/signoff_2_1.misses
	$(MAKE) fill-checks-2.1 || echo "2.1 timing with fill" >> $(CHECKS)/signoff_2_1.misses
	$(MAKE) -k checks-2.1 || echo "2.1 checks" >> $(CHECKS)/signoff_2_1.misses
	$(MAKE) check-fill-chip-2.1 check-fill-chip-broken-2.1 check-fill-topmetal2-2.1 || echo "2.1 chip fill" >> $(CHECKS)/signoff_2_1.misses
	$(MAKE) place-correlation-2.1 || echo "2.1 placement correlation" >> $(CHECKS)/signoff_2_1.misses
	$(MAKE) check-2.1-repairs || echo "2.1 repairs" >> $(CHECKS)/signoff_2_1.misses
	cat $(CHECKS)/signoff_2_1.misses 2>/dev/null || true
	test ! -s $(CHECKS)/signoff_2_1.misses

# Release 2.2's part of the whole sign-off, which also runs alone. Its
# frozen check reads release 1.4's final database, hence eco-1.4.
.PHONY: signoff-2.2
signoff-2.2: release-2.2 eco-1.4
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/signoff_2_2.misses
	flock build/signoff.lock signoff run $(R22_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_2_2.log; \
	tail -n 1 $(CHECKS)/signoff_2_2.log | grep -q "^SIGNOFF PASS" || echo "2.2 sign-off" >> $(CHECKS)/signoff_2_2.misses
	$(MAKE) fill-checks-2.2 || echo "2.2 timing with fill" >> $(CHECKS)/signoff_2_2.misses
	$(MAKE) -k checks-2.2 || echo "2.2 checks" >> $(CHECKS)/signoff_2_2.misses
	$(MAKE) check-fill-chip-2.2 check-fill-chip-broken-2.2 check-fill-topmetal2-2.2 || echo "2.2 chip fill" >> $(CHECKS)/signoff_2_2.misses
	$(MAKE) place-correlation-2.2 || echo "2.2 placement correlation" >> $(CHECKS)/signoff_2_2.misses
	$(MAKE) check-2.2-repairs || echo "2.2 repairs" >> $(CHECKS)/signoff_2_2.misses
	cat $(CHECKS)/signoff_2_2.misses 2>/dev/null || true
	test ! -s $(CHECKS)/signoff_2_2.misses

checks: $(CHECK_TARGETS)

# Masks of a metal-only release against the release before: only Metal1 to
# Metal5 and their vias may change. Release 1.3 against 1.2, which added
# cells and top-metal fill, must fail.
ECO_METAL_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: check-eco-masks-1.4 check-eco-masks-broken-1.4
check-eco-masks-1.4: scripts/mask_changes.py $(ECO_GDS_1.3) $(ECO_GDS_1.4)
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/mask_changes.py --before $(ECO_GDS_1.3) --after $(ECO_GDS_1.4) --top cheddar_mac \
		--allowed $(ECO_METAL_MASKS) --fill-reach --out $(CHECKS)/masks_1_4.txt 2>&1 | tee $(CHECKS)/masks_1_4.log
	grep -q "^MASK CHANGES PASS" $(CHECKS)/masks_1_4.log

check-eco-masks-broken-1.4: scripts/mask_changes.py $(ECO_GDS_1.2) $(ECO_GDS_1.3)
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/mask_changes.py --before $(ECO_GDS_1.2) --after $(ECO_GDS_1.3) --top cheddar_mac \
		--allowed $(ECO_METAL_MASKS) --out $(CHECKS)/masks_broken.txt > $(CHECKS)/masks_broken.log 2>&1; test $$? -eq 1
	grep -q "^MASK CHANGES FAIL: Activ, GatPoly" $(CHECKS)/masks_broken.log

# Scan shift through every chain of the final netlist
$(CHECKS)/scan_chains.txt: scripts/scan_chains.tcl $(FINAL_DEF)
	mkdir -p $(CHECKS)
	SCAN_DEF=$(FINAL_DEF) SCAN_CHAINS=$@.tmp $(PNR_RUN) scripts/scan_chains.tcl 2>&1 | tee $(CHECKS)/scan_chains.log
	grep -q "^SCAN CHAINS PASS" $(CHECKS)/scan_chains.log
	mv $@.tmp $@

check-scan: $(CHECKS)/scan_chains.txt scripts/scan_shift_tb.v $(FINAL_NETLIST)
	$(call sim_netlist,scan_shift_tb,$(CELL_MODELS) $(FINAL_NETLIST) scripts/scan_shift_tb.v,$(call chain_plusargs,$<)) \
		2>&1 | tee $(CHECKS)/scan_shift.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_shift.log

# Chain lengths as the integration notes give them for the release
SCAN_RELEASE ?= 1.0
check-scan-lengths: scripts/scan_chain_lengths.py $(CHECKS)/scan_chains.txt doc/integration.rst
	$(PYTHON) scripts/scan_chain_lengths.py --doc doc/integration.rst --release $(SCAN_RELEASE) \
		--chains $(CHECKS)/scan_chains.txt 2>&1 | tee $(CHECKS)/scan_chain_lengths.log

# Control outputs known after reset, from an all-X start
check-reset-rtl: scripts/reset_outputs_tb.v $(CHECK_RTL)
	mkdir -p $(CHECKS)
	$(call sim_rtl,reset_outputs_tb,$(CELL_MODELS) $(CHECK_RTL) $<) 2>&1 | tee $(CHECKS)/reset_outputs_rtl.log
	grep -q "^RESET OUTPUTS PASS" $(CHECKS)/reset_outputs_rtl.log

check-reset-netlist: scripts/reset_outputs_tb.v $(FINAL_NETLIST)
	mkdir -p $(CHECKS)
	$(call sim_netlist,reset_outputs_tb,$(CELL_MODELS) $(FINAL_NETLIST) $<) 2>&1 | tee $(CHECKS)/reset_outputs_netlist.log
	grep -q "^RESET OUTPUTS PASS" $(CHECKS)/reset_outputs_netlist.log

# Slew on the clock trees, each mode at each corner
check-clock-slew: scripts/clock_slew.tcl
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_slew.txt $(CHECKS)/clock_slew.log
	status=0; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF=$(SIGNOFF_OUT) CHECK_TABLE=$(CHECKS)/clock_slew.txt \
				$(PNR_RUN) scripts/clock_slew.tcl >> $(CHECKS)/clock_slew.log 2>&1 || status=1; \
		done; \
	done; \
	grep "^CLOCK SLEW" $(CHECKS)/clock_slew.log; \
	test $$status -eq 0 -a $$(grep -c "^CLOCK SLEW PASS" $(CHECKS)/clock_slew.log) -eq 6

# TopMetal2 spacing of wide lines
check-topmetal2: scripts/check_topmetal2.py $(FINAL_GDS)
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) $(CHECKS)/topmetal2.txt 2>&1 | tee $(CHECKS)/topmetal2.log

# Utilization at the start of the layout
check-utilization: scripts/start_utilization.tcl $(FLOORPLAN_DEF)
	mkdir -p $(CHECKS)
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_TABLE=$(CHECKS)/utilization.txt $(PNR_RUN) scripts/start_utilization.tcl \
		2>&1 | tee $(CHECKS)/utilization.log
	grep -q "^UTILIZATION PASS" $(CHECKS)/utilization.log

# Skew and insertion delay by clock, each mode at each corner
check-clock-tree: scripts/clock_tree.tcl
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_tree.txt $(CHECKS)/clock_tree.log
	status=0; \
	for mode in $(CHECK_MODES); do \
		for corner in $(CHECK_CORNERS); do \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF=$(SIGNOFF_OUT) CHECK_TABLE=$(CHECKS)/clock_tree.txt \
				$(PNR_RUN) scripts/clock_tree.tcl >> $(CHECKS)/clock_tree.log 2>&1 || status=1; \
		done; \
	done; \
	grep "^CLOCK TREE\|apart" $(CHECKS)/clock_tree.log; \
	test $$status -eq 0 -a $$(grep -c "^CLOCK TREE PASS" $(CHECKS)/clock_tree.log) -eq 6

# Pre-route layer R and C against OpenRCX on the routed nets. The router's
# own extraction is not OpenRCX, so the open tool extracts here.
$(CHECKS)/routed_nominal.spef: scripts/extract_routed.tcl $(FINAL_DEF)
	mkdir -p $(CHECKS)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$@.tmp $(OPENROAD) -exit -no_init scripts/extract_routed.tcl \
		2>&1 | tee $(CHECKS)/routed_nominal.log
	mv $@.tmp $@

check-layer-rc: scripts/layer_rc_fit.py $(CHECKS)/routed_nominal.spef build/tech/tech.tcl
	$(PYTHON) scripts/layer_rc_fit.py --def $(FINAL_DEF) --spef $(CHECKS)/routed_nominal.spef \
		--tech build/tech/tech.tcl $(addprefix --lef ,$(LAYOUT_LEFS)) --table $(CHECKS)/layer_rc.txt \
		2>&1 | tee $(CHECKS)/layer_rc.log

# Checkpoint slack against sign-off on the 500 worst endpoints
# With CORRELATION_REFERENCE, the endpoints of the timing with fill stand in
# for sign-off's, which does not count the fill. CORRELATION_LIMIT replaces
# the 0.26 ns of the checkpoints from the clock tree on.
check-slack-correlation: scripts/slack_correlation.py
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/slack_correlation.py --signoff $(SIGNOFF_SLOW) --signoff-def $(SIGNOFF_OUT)/layout/final.def \
		$(if $(CORRELATION_REFERENCE),--reference $(CORRELATION_REFERENCE)) \
		$(if $(CORRELATION_LIMIT),--limit $(CORRELATION_LIMIT)) \
		--def $(FINAL_DEF) --reports build/layout/reports $(addprefix --checkpoint ,$(CHECKPOINTS)) \
		--table $(CHECKS)/slack_correlation.txt --details $(CHECKS)/slack_correlation \
		2>&1 | tee $(CHECKS)/slack_correlation.log

# Every check on an input that must fail it
# Each step expects exit 1 and the failure line that the bad input causes,
# since the real design may miss a target of the same check.
checks-selftest: check-handoff-selftest $(CHECKS)/scan_chains.txt $(CHECKS)/routed_nominal.spef $(PLACED_NETLIST)
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)

	SCAN_DEF=$(FINAL_DEF) SCAN_CHAINS=$(CHECKS)/scan_chains.txt CUT_DEF=$(SELFTEST)/scan_cut.def \
		CUT_NETLIST=$(SELFTEST)/scan_cut.v $(PNR_RUN) tests/cases/scan_cut_link.tcl > $(SELFTEST)/scan_cut.log 2>&1
	SCAN_DEF=$(SELFTEST)/scan_cut.def SCAN_CHAINS=$(SELFTEST)/scan_chains.txt \
		$(PNR_RUN) scripts/scan_chains.tcl > $(SELFTEST)/scan_chains.log 2>&1; test $$? -eq 1
	grep "^SCAN CHAINS FAIL" $(SELFTEST)/scan_chains.log
	$(call sim_netlist,scan_shift_tb,$(CELL_MODELS) $(SELFTEST)/scan_cut.v scripts/scan_shift_tb.v,$(call chain_plusargs,$(CHECKS)/scan_chains.txt)) \
		> $(SELFTEST)/scan_shift.log 2>&1; test $$? -eq 1
	grep "^SCAN SHIFT FAIL" $(SELFTEST)/scan_shift.log
	$(PYTHON) scripts/scan_chain_lengths.py --doc doc/integration.rst --release 1.1 --chains $(CHECKS)/scan_chains.txt \
		> $(SELFTEST)/scan_chain_lengths.log 2>&1; test $$? -eq 1
	grep "^SCAN CHAIN LENGTHS FAIL: release 1.1: chain 6 holds 119 flops, the notes say 153" $(SELFTEST)/scan_chain_lengths.log

	mkdir -p $(SELFTEST)/reset
	cp -r rtl $(SELFTEST)/reset/
	patch -d $(SELFTEST)/reset -p1 < tests/cases/reset_outputs_no_reset.patch
	$(call sim_rtl,reset_outputs_tb,$(CELL_MODELS) $(addprefix $(SELFTEST)/reset/,$(CHECK_RTL)) scripts/reset_outputs_tb.v) \
		> $(SELFTEST)/reset_outputs.log 2>&1; test $$? -eq 1
	grep "^RESET OUTPUTS FAIL" $(SELFTEST)/reset_outputs.log
	rm -rf $(SELFTEST)/counters
	mkdir -p $(SELFTEST)/counters
	cp -r rtl $(SELFTEST)/counters/
	patch -d $(SELFTEST)/counters -p1 < tests/cases/reset_counters_no_clear.patch
	$(call sim_rtl,reset_outputs_tb,$(CELL_MODELS) $(addprefix $(SELFTEST)/counters/,$(CHECK_RTL)) scripts/reset_outputs_tb.v) \
		> $(SELFTEST)/reset_counters.log 2>&1; test $$? -eq 1
	grep "^UNKNOWN axi_rdata" $(SELFTEST)/reset_counters.log
	grep "^RESET OUTPUTS FAIL.* register reads unknown" $(SELFTEST)/reset_counters.log

	CHECK_MODE=func CHECK_CORNER=slow CHECK_SIGNOFF=$(SIGNOFF_OUT) CHECK_TABLE=$(SELFTEST)/clock_slew.txt \
		CHECK_EXTRA_SDC=tests/cases/clock_slew_limit.sdc \
		$(PNR_RUN) scripts/clock_slew.tcl > $(SELFTEST)/clock_slew.log 2>&1; test $$? -eq 1
	grep "^CLOCK SLEW FAIL.*over their limit" $(SELFTEST)/clock_slew.log

	$(PYTHON_EXE) tests/cases/topmetal2_lines.py close $(SELFTEST)/topmetal2_close.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(SELFTEST)/topmetal2_close.gds $(SELFTEST)/topmetal2_close.txt \
		> $(SELFTEST)/topmetal2_close.log 2>&1; test $$? -eq 1
	grep "^TOPMETAL2 FAIL" $(SELFTEST)/topmetal2_close.log
	$(PYTHON_EXE) tests/cases/topmetal2_lines.py clear $(SELFTEST)/topmetal2_clear.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(SELFTEST)/topmetal2_clear.gds $(SELFTEST)/topmetal2_clear.txt

	CHECK_DEF=$(FINAL_DEF) CHECK_TABLE=$(SELFTEST)/utilization.txt \
		$(PNR_RUN) scripts/start_utilization.tcl > $(SELFTEST)/utilization.log 2>&1; test $$? -eq 1
	grep "^UTILIZATION FAIL" $(SELFTEST)/utilization.log

	CHECK_MODE=func CHECK_CORNER=slow CHECK_TABLE=$(SELFTEST)/clock_tree.txt CHECK_NETLIST=$(PLACED_NETLIST) \
		CHECK_NO_PARASITICS=1 $(PNR_RUN) scripts/clock_tree.tcl > $(SELFTEST)/clock_tree.log 2>&1; test $$? -eq 1
	grep -E "^CLOCK TREE FAIL.*core_clk skew [1-9][0-9]*\.[0-9]+ ns" $(SELFTEST)/clock_tree.log

	$(PYTHON) scripts/layer_rc_fit.py --def $(FINAL_DEF) --spef $(CHECKS)/routed_nominal.spef \
		--tech tests/cases/layer_rc_doubled.tcl $(addprefix --lef ,$(LAYOUT_LEFS)) --table $(SELFTEST)/layer_rc.txt \
		> $(SELFTEST)/layer_rc.log 2>&1; test $$? -eq 1
	grep -E "^LAYER RC FAIL.* R \+[0-9]{2,}\.[0-9]%" $(SELFTEST)/layer_rc.log

	mkdir -p $(SELFTEST)/reports
	for checkpoint in $(CHECKPOINTS); do \
		awk -f tests/cases/endpoints_shifted.awk build/layout/reports/$$checkpoint.endpoints.txt \
			> $(SELFTEST)/reports/$$checkpoint.endpoints.txt; \
	done
	$(PYTHON) scripts/slack_correlation.py --signoff $(SIGNOFF_SLOW) --signoff-def $(SIGNOFF_OUT)/layout/final.def \
		--def $(FINAL_DEF) --reports $(SELFTEST)/reports $(addprefix --checkpoint ,$(CHECKPOINTS)) \
		--table $(SELFTEST)/slack_correlation.txt --details $(SELFTEST)/slack_correlation \
		> $(SELFTEST)/slack_correlation.log 2>&1; test $$? -eq 1
	grep -E "^SLACK CORRELATION FAIL.*$(lastword $(CHECKPOINTS)): [0-9]+ endpoints off by more than" $(SELFTEST)/slack_correlation.log
	@echo "checks-selftest: every check failed on its bad input"
