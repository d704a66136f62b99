# Extraction and timing of the layout with its metal fill

# The layout, its fill list and the sign-off run of the same layout without fill
FILL_METAL    ?=
FILL_DEF      ?= build/layout/7_final.def
FILL_NETLIST  ?= build/layout/7_final.v
FILL_TECH     ?= build/tech/tech.tcl
FILL_CONFIG   ?= signoff/cheddar_mac_eco_1_2.toml
FILL_SIGNOFF  ?= build/signoff/cheddar_mac_eco_1_2
FILL_DIR      ?= build/checks/fill

FILL_MODES       := func shift capture
FILL_CORNERS     := slow fast
FILL_SDC_func    ?= constraints/cheddar_mac_func.sdc
FILL_SDC_shift   ?= constraints/cheddar_mac_shift.sdc
FILL_SDC_capture ?= constraints/cheddar_mac_capture.sdc

# Within the 5 ps of the hand-off views, so that the unfilled timing is
# sign-off's own before the filled one stands in for it
FILL_SIGNOFF_TOLERANCE := 0.005

PYTHON   ?= python3
OPENROAD ?= openroad
FILL_OPENROAD = $(OPENROAD) -exit -no_init -threads 1

# Libraries by corner: the cells as sign-off reads them for the kit, and the
# SRAM as the sign-off configuration names it
FILL_CELL_LIB_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FILL_CELL_LIB_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
fill_macro_lib = $(shell $(PYTHON) -c 'import os, sys, tomllib; \
	print(" ".join(os.path.expandvars(macro["lib"][sys.argv[2]]) for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", [])))' \
	$(FILL_CONFIG) $(1) 2>/dev/null)
FILL_LIBERTY_slow := $(FILL_CELL_LIB_slow) $(call fill_macro_lib,slow)
FILL_LIBERTY_fast := $(FILL_CELL_LIB_fast) $(call fill_macro_lib,fast)

FILL_RESULTS = $(foreach extraction,unfilled filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS), \
	$(FILL_DIR)/$(extraction)/$(mode)_$(corner).txt)))

.PHONY: check-fill-timing check-fill-capacitance check-fill-layer-rc fill-checks fill-checks-selftest fill-metal-given
.PHONY: fill-signoff-given

fill-checks: fill-signoff-given check-fill-timing check-fill-capacitance check-fill-layer-rc

fill-metal-given:
	@test -n "$(FILL_METAL)" || { echo "FILL TIMING FAIL: no fill list, give FILL_METAL=FILE"; false; }

# The unfilled timing is held to sign-off's slack, so the sign-off run must
# have read this very DEF
fill-signoff-given:
	@$(PYTHON) -c 'import hashlib, json, sys; \
		inputs = json.load(open(sys.argv[1]))["inputs"]; \
		sys.exit(inputs.get(sys.argv[2]) != hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest())' \
		$(FILL_SIGNOFF)/report.json $(FILL_DEF) 2>/dev/null \
		|| { echo "FILL TIMING FAIL: $(FILL_SIGNOFF)/report.json is no sign-off of $(FILL_DEF)"; false; }

# A fill list for trials before the layout has its own, 1 um squares over
# the whole die
$(FILL_DIR)/squares.txt: tests/cases/fill_squares.py $(FILL_DEF)
	mkdir -p $(@D)
	$(PYTHON) tests/cases/fill_squares.py --def $(FILL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --out $@

# Extractions, nominal with the slow and fast copies
$(FILL_DIR)/unfilled/rcx.spef: scripts/extract_routed.tcl $(FILL_DEF) $(FILL_TECH)
	mkdir -p $(@D)
	CHECK_DEF=$(FILL_DEF) CHECK_SPEF=$@ CHECK_TECH=$(FILL_TECH) $(FILL_OPENROAD) scripts/extract_routed.tcl \
		> $(@D)/rcx.log 2>&1 || { tail -n 5 $(@D)/rcx.log; false; }

$(FILL_DIR)/filled/rcx.spef: scripts/extract_routed.tcl $(FILL_DEF) $(FILL_TECH) $(FILL_METAL) | fill-metal-given
	mkdir -p $(@D)
	CHECK_DEF=$(FILL_DEF) CHECK_SPEF=$@ CHECK_TECH=$(FILL_TECH) CHECK_FILL=$(FILL_METAL) \
		$(FILL_OPENROAD) scripts/extract_routed.tcl > $(@D)/rcx.log 2>&1 || { tail -n 5 $(@D)/rcx.log; false; }

# The fill of each layer alone, for the layers that the list holds
FILL_LAYERS = $(if $(FILL_METAL),$(shell cut -d ' ' -f 1 $(FILL_METAL) 2>/dev/null | sort -u))

$(FILL_DIR)/layer_%/rcx.spef: scripts/extract_routed.tcl $(FILL_DEF) $(FILL_METAL) | fill-metal-given
	mkdir -p $(@D)
	grep "^$* " $(FILL_METAL) > $(@D)/fill_metal.txt
	CHECK_DEF=$(FILL_DEF) CHECK_SPEF=$@ CHECK_FILL=$(@D)/fill_metal.txt \
		$(FILL_OPENROAD) scripts/extract_routed.tcl > $(@D)/rcx.log 2>&1 || { tail -n 5 $(@D)/rcx.log; false; }

$(FILL_DIR)/%/rcx_slow.spef $(FILL_DIR)/%/rcx_fast.spef: $(FILL_DIR)/%/rcx.spef ;

# One session per extraction, mode and corner
# A session that fails, or misses its netlist or SDC, leaves no result, and
# the table fails on it. Every other session still runs and shows in the table.
define fill_session
$(FILL_DIR)/$(1)/$(2)_$(3).txt: scripts/fill_timing.tcl $(FILL_DIR)/$(1)/rcx_$(3).spef $(wildcard $(FILL_NETLIST) $(FILL_SDC_$(2)))
	TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_RESULT=$$@ TIMING_LIBERTY="$(FILL_LIBERTY_$(3))" \
		TIMING_NETLIST=$(FILL_NETLIST) TIMING_SPEF=$(FILL_DIR)/$(1)/rcx_$(3).spef TIMING_SDC=$(FILL_SDC_$(2)) \
		$(FILL_OPENROAD) scripts/fill_timing.tcl > $(FILL_DIR)/$(1)/$(2)_$(3).log 2>&1 \
		|| tail -n 5 $(FILL_DIR)/$(1)/$(2)_$(3).log
endef
$(foreach extraction,unfilled filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS), \
	$(eval $(call fill_session,$(extraction),$(mode),$(corner))))))

check-fill-timing: scripts/fill_table.py $(FILL_RESULTS) | fill-metal-given
	$(PYTHON) scripts/fill_table.py --results $(FILL_DIR) --modes $(FILL_MODES) --corners $(FILL_CORNERS) \
		--signoff $(FILL_SIGNOFF)/report.json --tolerance $(FILL_SIGNOFF_TOLERANCE) --fill $(FILL_METAL) \
		--table $(FILL_DIR)/timing.txt 2>&1 | tee $(FILL_DIR)/timing.log

check-fill-capacitance: scripts/fill_capacitance.py $(FILL_DIR)/unfilled/rcx.spef $(FILL_DIR)/filled/rcx.spef \
		$(FILL_DIR)/unfilled/func_slow.txt $(FILL_DIR)/filled/func_slow.txt $(foreach layer,$(FILL_LAYERS),$(FILL_DIR)/layer_$(layer)/rcx.spef)
	$(PYTHON) scripts/fill_capacitance.py --unfilled $(FILL_DIR)/unfilled/rcx.spef --filled $(FILL_DIR)/filled/rcx.spef \
		$(foreach layer,$(FILL_LAYERS),--layer $(layer)=$(FILL_DIR)/layer_$(layer)/rcx.spef) \
		--paths $(FILL_DIR)/unfilled/func_slow.paths.txt --filled-paths $(FILL_DIR)/filled/func_slow.paths.txt \
		--table $(FILL_DIR)/capacitance.txt 2>&1 | tee $(FILL_DIR)/capacitance.log

# The flow's table with fill's part (flow/tech/fill_rc.txt) against the
# filled extraction, and fill's part measured again on this layout against
# the one given
FILL_RC_PART ?= flow/tech/fill_rc.txt

check-fill-layer-rc: scripts/layer_rc_fit.py $(FILL_DIR)/filled/rcx.spef $(FILL_DIR)/unfilled/rcx.spef $(FILL_TECH) $(FILL_RC_PART)
	$(PYTHON) scripts/layer_rc_fit.py --def $(FILL_DEF) --spef $(FILL_DIR)/filled/rcx.spef \
		--unfilled-spef $(FILL_DIR)/unfilled/rcx.spef --tech $(FILL_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--fill-part $(FILL_RC_PART) --table $(FILL_DIR)/layer_rc.txt \
		2>&1 | tee $(FILL_DIR)/layer_rc.log

# Each check on an input that must fail it
FILL_SELFTEST := $(FILL_DIR)/selftest

fill-checks-selftest: $(FILL_DIR)/unfilled/rcx_slow.spef $(FILL_DIR)/filled/rcx.spef
	rm -rf $(FILL_SELFTEST)
	mkdir -p $(FILL_SELFTEST)

	CHECK_DEF=$(FILL_DEF) CHECK_SPEF=$(FILL_SELFTEST)/missing.spef CHECK_FILL=$(FILL_SELFTEST)/no_such_fill.txt \
		$(FILL_OPENROAD) scripts/extract_routed.tcl > $(FILL_SELFTEST)/missing.log 2>&1; test $$? -eq 1
	grep "^FILL FAIL: cannot read the fill list" $(FILL_SELFTEST)/missing.log
	printf 'Metal3 1000 1000 2000 2000\nMetal9 1000 1000 2000 2000\n' > $(FILL_SELFTEST)/bad_layer.txt
	CHECK_DEF=$(FILL_DEF) CHECK_SPEF=$(FILL_SELFTEST)/bad_layer.spef CHECK_FILL=$(FILL_SELFTEST)/bad_layer.txt \
		$(FILL_OPENROAD) scripts/extract_routed.tcl > $(FILL_SELFTEST)/bad_layer.log 2>&1; test $$? -eq 1
	grep "^FILL FAIL: .*bad_layer.txt:2 names no routing layer: Metal9" $(FILL_SELFTEST)/bad_layer.log

	mkdir -p $(FILL_SELFTEST)/unfilled $(FILL_SELFTEST)/filled
	TIMING_MODE=func TIMING_CORNER=slow TIMING_RESULT=$(FILL_SELFTEST)/func_slow.txt TIMING_LIBERTY="$(FILL_LIBERTY_slow)" \
		TIMING_NETLIST=$(FILL_NETLIST) TIMING_SPEF=$(FILL_DIR)/unfilled/rcx_slow.spef \
		TIMING_SDC=$(FILL_SELFTEST)/no_such.sdc $(FILL_OPENROAD) scripts/fill_timing.tcl > $(FILL_SELFTEST)/no_sdc.log 2>&1; test $$? -eq 1
	grep "^FILL TIMING FAIL: cannot read .*no_such.sdc" $(FILL_SELFTEST)/no_sdc.log
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
		$(FILL_DIR)/unfilled/rcx_slow.spef > $(FILL_SELFTEST)/one_net_less.spef
	TIMING_MODE=func TIMING_CORNER=slow TIMING_RESULT=$(FILL_SELFTEST)/func_slow.txt TIMING_LIBERTY="$(FILL_LIBERTY_slow)" \
		TIMING_NETLIST=$(FILL_NETLIST) TIMING_SPEF=$(FILL_SELFTEST)/one_net_less.spef \
		TIMING_SDC=$(FILL_SDC_func) $(FILL_OPENROAD) scripts/fill_timing.tcl > $(FILL_SELFTEST)/one_net_less.log 2>&1; test $$? -eq 1
	grep "^FILL TIMING FAIL: 1 loaded drivers lack all or part of their extraction" $(FILL_SELFTEST)/one_net_less.log
	TIMING_MODE=func TIMING_CORNER=slow TIMING_RESULT=$(FILL_SELFTEST)/unfilled/func_slow.txt TIMING_LIBERTY="$(FILL_LIBERTY_slow)" \
		TIMING_NETLIST=$(FILL_NETLIST) TIMING_SPEF=$(FILL_DIR)/unfilled/rcx_slow.spef TIMING_SDC=tests/cases/fill_fast_clock.sdc \
		$(FILL_OPENROAD) scripts/fill_timing.tcl > $(FILL_SELFTEST)/fast_clock_session.log 2>&1
	cp $(FILL_SELFTEST)/unfilled/func_slow.txt $(FILL_SELFTEST)/filled/func_slow.txt
	$(PYTHON) scripts/fill_table.py --results $(FILL_SELFTEST) --modes func --corners slow \
		--signoff $(FILL_SIGNOFF)/report.json --tolerance $(FILL_SIGNOFF_TOLERANCE) --fill none \
		--table $(FILL_SELFTEST)/fast_clock.txt > $(FILL_SELFTEST)/fast_clock.log 2>&1; test $$? -eq 1
	grep -E "^FILL TIMING FAIL: setup -[0-9.]+ ns \(TNS -[0-9.]+\) in func at slow, unfilled" $(FILL_SELFTEST)/fast_clock.log

	$(PYTHON) scripts/fill_table.py --results $(FILL_SELFTEST) --modes func shift --corners slow \
		--signoff $(FILL_SIGNOFF)/report.json --tolerance $(FILL_SIGNOFF_TOLERANCE) --fill none \
		--table $(FILL_SELFTEST)/missing.txt > $(FILL_SELFTEST)/missing_result.log 2>&1; test $$? -eq 1
	grep "^FILL TIMING FAIL: .*shift_slow.txt is missing" $(FILL_SELFTEST)/missing_result.log
	sed -e 's/ hold / hold x/' $(FILL_SELFTEST)/filled/func_slow.txt > $(FILL_SELFTEST)/cut.txt
	mv $(FILL_SELFTEST)/cut.txt $(FILL_SELFTEST)/filled/func_slow.txt
	$(PYTHON) scripts/fill_table.py --results $(FILL_SELFTEST) --modes func --corners slow \
		--signoff $(FILL_SIGNOFF)/report.json --tolerance $(FILL_SIGNOFF_TOLERANCE) --fill none \
		--table $(FILL_SELFTEST)/unreadable.txt > $(FILL_SELFTEST)/unreadable.log 2>&1; test $$? -eq 1
	grep "^FILL TIMING FAIL: .*func_slow.txt cannot be read" $(FILL_SELFTEST)/unreadable.log

	mkdir -p $(FILL_SELFTEST)/reports
	cp $(FILL_DIR)/unfilled/func_slow.endpoints.txt $(FILL_SELFTEST)/reports/unfilled.endpoints.txt
	awk '{ printf "%s %.4f\n", $$1, $$2 - 0.3 }' $(FILL_DIR)/unfilled/func_slow.endpoints.txt > $(FILL_SELFTEST)/lower.endpoints.txt
	$(PYTHON) scripts/slack_correlation.py --signoff none --reference $(FILL_SELFTEST)/lower.endpoints.txt \
		--signoff-def $(FILL_DEF) --def $(FILL_DEF) --reports $(FILL_SELFTEST)/reports --checkpoint unfilled \
		--table $(FILL_SELFTEST)/correlation.txt --details $(FILL_SELFTEST)/correlation \
		> $(FILL_SELFTEST)/correlation.log 2>&1; test $$? -eq 1
	grep -E "^SLACK CORRELATION FAIL: unfilled: [0-9]+ endpoints off by more than" $(FILL_SELFTEST)/correlation.log

	printf 'u_tx_window.ack_ignore/D 0.2 no_such_net\n' > $(FILL_SELFTEST)/paths.txt
	$(PYTHON) scripts/fill_capacitance.py --unfilled $(FILL_DIR)/unfilled/rcx.spef --filled $(FILL_DIR)/unfilled/rcx.spef \
		--paths $(FILL_SELFTEST)/paths.txt --filled-paths $(FILL_SELFTEST)/paths.txt --table $(FILL_SELFTEST)/capacitance.txt \
		> $(FILL_SELFTEST)/capacitance.log 2>&1; test $$? -eq 1
	grep "^FILL CAPACITANCE FAIL: 1 of 1 path nets are not in" $(FILL_SELFTEST)/capacitance.log

	printf 'Metal1 0.0\nMetal2 0.0\nMetal3 0.0\nMetal4 0.0\nMetal5 0.0\n' > $(FILL_SELFTEST)/no_fill_part.txt
	$(PYTHON) scripts/layer_rc_fit.py --def $(FILL_DEF) --spef $(FILL_DIR)/filled/rcx.spef --tech $(FILL_TECH) \
		$(addprefix --lef ,$(LAYOUT_LEFS)) --fill-part $(FILL_SELFTEST)/no_fill_part.txt \
		--table $(FILL_SELFTEST)/layer_rc.txt > $(FILL_SELFTEST)/layer_rc.log 2>&1; test $$? -eq 1
	grep "^LAYER RC FAIL: Metal3 R .* C -1[0-9.]*%" $(FILL_SELFTEST)/layer_rc.log
	printf 'Metal1 0.0\nMetal2 2.4 3\n' > $(FILL_SELFTEST)/bad_fill_part.txt
	$(PYTHON) scripts/layer_rc_fit.py --def $(FILL_DEF) --spef $(FILL_DIR)/filled/rcx.spef --tech $(FILL_TECH) \
		$(addprefix --lef ,$(LAYOUT_LEFS)) --fill-part $(FILL_SELFTEST)/bad_fill_part.txt \
		--table $(FILL_SELFTEST)/layer_rc_bad.txt > $(FILL_SELFTEST)/layer_rc_bad.log 2>&1; test $$? -eq 1
	grep "^LAYER RC FAIL: .*bad_fill_part.txt:2: want LAYER PERCENT" $(FILL_SELFTEST)/layer_rc_bad.log
	sed -e 's/^Metal4 .*/Metal4 5.0/' $(FILL_RC_PART) > $(FILL_SELFTEST)/other_fill_part.txt
	$(PYTHON) scripts/layer_rc_fit.py --def $(FILL_DEF) --spef $(FILL_DIR)/filled/rcx.spef \
		--unfilled-spef $(FILL_DIR)/unfilled/rcx.spef --tech $(FILL_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--fill-part $(FILL_SELFTEST)/other_fill_part.txt --table $(FILL_SELFTEST)/layer_rc_other.txt \
		> $(FILL_SELFTEST)/layer_rc_other.log 2>&1; test $$? -eq 1
	grep "^LAYER RC FAIL: Metal4 fill part +[0-9.]*% measured against +5.0% given" $(FILL_SELFTEST)/layer_rc_other.log
	@echo "fill-checks-selftest: every check failed on its bad input"

# The hand-off views from the filled extraction: make handoff FILL_METAL=FILE.
# A release's views are made by a make in its own root, so the list must be
# given there by its absolute path.
ifneq ($(FILL_METAL),)
build/layout/7_final_rcx.spef: $(FILL_METAL)
build/layout/7_final_rcx.spef: export CHECK_FILL := $(abspath $(FILL_METAL))
endif
