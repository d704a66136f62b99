# Technology set-up, synthesis and equivalence

TECH_DIR  := build/tech
SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv
RCX       := openroad -exit -no_init
RTL_FILES := $(shell grep -v -e '^\s*$$' -e '^\s*//' -e '^\s*\#' rtl/files.f 2>/dev/null)

# Empty keeps the RTL's default
WINDOW ?=
EQUIV_NETLIST ?= $(SYNTH_DIR)/cheddar_mac.v

.PHONY: tech synth equiv

tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/layer_rc.txt: flow/tech/extract_rc.tcl
	mkdir -p $(TECH_DIR)
	TECH_DIR=$(TECH_DIR) $(RCX) $< 2>&1 | tee $(TECH_DIR)/extract_rc.log

$(TECH_DIR)/tech.tcl: flow/tech/make_tech.tcl $(TECH_DIR)/layer_rc.txt
	TECH_DIR=$(TECH_DIR) TECH_TRACK_SHARE="$(TECH_TRACK_SHARE)" $(PNR_RUN) $< 2>&1 | tee $(TECH_DIR)/make_tech.log

synth: $(SYNTH_DIR)/cheddar_mac.v

$(SYNTH_DIR)/cheddar_mac.v: $(SYNTH_SCRIPT) rtl/files.f $(RTL_FILES) constraints/cheddar_mac_func.sdc $(TECH_DIR)/tech.tcl
	mkdir -p $(SYNTH_DIR)
	TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) WINDOW=$(WINDOW) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

equiv: $(EQUIV_NETLIST)
	THREADS=$(THREADS) $(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR) 2>&1 | tee $(EQUIV_DIR).log
