# Release 2.1: release 2.0's speed grade and flow with the receive and
# transmit repairs of release 2.1, a new tape-out database built in one pass

# Release 2.1 starts from release 2.0's RTL (release 1.4's, with the patches
# of 1.1, 1.2 and 1.4) with release 2.1's patches on top, and runs the whole
# flow in a folder laid out like the project's root, as release 2.0 does:
# the 125 MHz constraints, release 2.0's layout settings, spare plan and pins
# (release 1.4's), its own technology set-up, and the project's flow, scripts
# and tools as they are.
R21_DIR      := build/release_2_1
R21_PATCHES  := $(R20_PATCHES) $(sort $(wildcard eco/2.1/*.patch))
R21_SOURCE   := $(R21_DIR)/source
R21_ROOT     := $(R21_DIR)/root
R21_SETTINGS := $(R20_SETTINGS)
R21_FUNC_SDC := $(R20_FUNC_SDC)
R21_CONFIG   := signoff/cheddar_mac_2_1.toml
R21_SIGNOFF  ?= build/signoff/cheddar_mac_2_1

.PHONY: source-2.1 synth-2.1 place-2.1 final-2.1

source-2.1: $(R21_SOURCE)/design.json

# Patched copy, whose design file names the copy and gives the 125 MHz periods
$(R21_SOURCE)/design.json: flow/patched_copy.py $(R21_PATCHES) $(R21_FUNC_SDC) design.json rtl/files.f $(RTL_FILES) $(wildcard tb/* model/* constraints/*)
	rm -rf $(R21_SOURCE)
	mkdir -p $(R21_SOURCE)
	cp -r $(ECO_COPIED) $(R21_SOURCE)/
	for patch in $(R21_PATCHES); do patch -d $(R21_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	cp $(R21_FUNC_SDC) $(R21_SOURCE)/constraints/cheddar_mac_func.sdc
	python3 flow/patched_copy.py $@ $(R21_SOURCE) --period core_clk=8.0 --period reg_clk=16.0 --sdc $(R21_FUNC_SDC)

# The root, whose build folder holds release 2.1's results
$(R21_ROOT)/.made: $(R21_SOURCE)/design.json
	rm -rf $(R21_ROOT)
	mkdir -p $(R21_ROOT)/build
	for item in Makefile flow scripts tools tests signoff doc eco; do \
		ln -s $(CURDIR)/$$item $(R21_ROOT)/$$item; done
	for item in rtl tb model constraints design.json; do \
		ln -s $(abspath $(R21_SOURCE))/$$item $(R21_ROOT)/$$item; done
	ln -s $(abspath $(R21_TECH_DIR)) $(R21_ROOT)/build/tech
	ln -s $(abspath build/signoff) $(R21_ROOT)/build/signoff
	touch $@

# The make of the root, with release 2.0's settings and release 2.1's
# technology set-up
r21_make = $(MAKE) -C $(R21_ROOT) FLOW_SETTINGS=$(R21_SETTINGS) TECH_TRACK_SHARE="$(R21_TRACK_SHARE)" \
	FINAL_INPUT=6_eco

# Release 2.1's technology set-up: release 2.0's Metal3, and Metal4 fitted
# again. On four routed layouts of this block (releases 1.0 and 2.0, runs R2
# and R6) the sparse bundle of the table lay 1.0% to 10.0% above the layer
# fit of Metal4, so Metal4 takes the mean of the four fits, 0.1237 fF/um.
# That lies below the sparse bundle, because most Metal4 wires have both
# neighbour tracks free, so the layer's share of the way to the full bundle
# is negative.
R21_TECH_DIR    := build/tech_2_1
R21_TRACK_SHARE := Metal3 0.125 Metal4 -0.064

.PHONY: tech-2.1
tech-2.1: $(R21_TECH_DIR)/tech.tcl

$(R21_TECH_DIR)/layer_rc.txt: $(TECH_DIR)/layer_rc.txt
	mkdir -p $(R21_TECH_DIR)
	cp -p $< $@

$(R21_TECH_DIR)/tech.tcl: flow/tech/make_tech.tcl $(R21_TECH_DIR)/layer_rc.txt
	TECH_DIR=$(R21_TECH_DIR) TECH_TRACK_SHARE="$(R21_TRACK_SHARE)" $(PNR_RUN) $< 2>&1 | tee $(R21_TECH_DIR)/make_tech.log

synth-2.1: $(R21_ROOT)/.made $(R21_TECH_DIR)/tech.tcl
	$(r21_make) synth

place-2.1: synth-2.1
	$(r21_make) place

final-2.1: synth-2.1
	$(r21_make) final

# Views for the chip, with the extraction of the filled layout, and the
# project's checks against release 2.1's sign-off, as for release 2.0
R21_FILL        := $(R21_DIR)/fill/fill_metal.txt
R21_FILL_CHECKS := $(R21_DIR)/fill_checks
R21_GDS         := $(R21_DIR)/fill/final.gds

.PHONY: views-2.1 checks-2.1 place-correlation-2.1

views-2.1: final-2.1 $(R21_FILL)
	$(r21_make) handoff FILL_METAL=$(abspath $(R21_FILL)) HANDOFF_GDS=$(abspath $(R21_GDS))

checks-2.1: views-2.1 fill-checks-2.1
	$(r21_make) -k checks SIGNOFF_OUT=$(R21_SIGNOFF) HANDOFF_SIGNOFF=$(R21_SIGNOFF) SCAN_RELEASE=2.1 \
		FILL_METAL=$(abspath $(R21_FILL)) HANDOFF_GDS=$(abspath $(R21_GDS)) FINAL_GDS=$(abspath $(R21_GDS)) \
		CORRELATION_REFERENCE=$(abspath $(R21_FILL_CHECKS))/filled/func_slow.endpoints.txt \
		HANDOFF_PARASITICS=$(abspath $(R21_FILL_CHECKS))/parasitics

# The placement checkpoint, held to margin,place of the technology set-up.
# A missing margin, a crash or a gap over the margin fails the target.
place-correlation-2.1: final-2.1
	rm -rf $(R21_ROOT)/build/checks/place_correlation
	margin=$$(awk '$$1 == "margin,place" { print $$2 }' $(R21_TECH_DIR)/tech.tcl); \
	test -n "$$margin" || { echo "SLACK CORRELATION FAIL: no margin,place in $(R21_TECH_DIR)/tech.tcl"; exit 1; }; \
	$(r21_make) check-slack-correlation SIGNOFF_OUT=$(R21_SIGNOFF) CHECKPOINTS=3_place \
		CHECKS=build/checks/place_correlation CORRELATION_LIMIT=$$margin \
		CORRELATION_REFERENCE=$(abspath $(R21_FILL_CHECKS))/filled/func_slow.endpoints.txt
	cat $(R21_ROOT)/build/checks/place_correlation/slack_correlation.txt

# Fill: every layer from the routed layout, with the critical nets timed at
# 125 MHz
R21_LAYOUT            := $(R21_ROOT)/build/layout
FILL_DIR_2.1          := $(R21_DIR)/fill
FILL_DEF_2.1          := $(R21_LAYOUT)/7_final.def
FILL_NETLIST_2.1      := $(R21_LAYOUT)/7_final.v
FILL_GDS_2.1          := $(R21_LAYOUT)/final.gds
FILL_CRITICAL_SDC_2.1 := $(R21_FUNC_SDC)

$(FILL_DEF_2.1) $(FILL_NETLIST_2.1) $(FILL_GDS_2.1): | final-2.1 ;

$(eval $(call fill_release,2.1))

# Timing with fill in every mode, against sign-off's slack of the same
# unfilled layout in R21_SIGNOFF (signoff run signoff/cheddar_mac_2_1.toml
# --only slack,parasitics is enough). Fill's part of the RC table was
# measured again on release 2.1's layout, since release 2.0's did not hold
# on Metal4.
.PHONY: fill-checks-2.1
fill-checks-2.1: $(R21_FILL)
	$(MAKE) fill-checks FILL_METAL=$(R21_FILL) FILL_DEF=$(FILL_DEF_2.1) FILL_NETLIST=$(FILL_NETLIST_2.1) \
		FILL_CONFIG=$(R21_CONFIG) FILL_SIGNOFF=$(R21_SIGNOFF) FILL_DIR=$(R21_FILL_CHECKS) FILL_SDC_func=$(R21_FUNC_SDC) \
		FILL_RC_PART=flow/tech/fill_rc_2_1.txt FILL_TECH=$(R21_TECH_DIR)/tech.tcl
	mkdir -p $(R21_FILL_CHECKS)/parasitics
	ln -sfn ../filled/rcx_slow.spef $(R21_FILL_CHECKS)/parasitics/slow_1p08V_125C.spef
	ln -sfn ../filled/rcx.spef $(R21_FILL_CHECKS)/parasitics/typ_1p20V_25C.spef
	ln -sfn ../filled/rcx_fast.spef $(R21_FILL_CHECKS)/parasitics/fast_1p32V_m40C.spef

# Everything that release 2.1's sign-off reads
.PHONY: release-2.1
release-2.1: final-2.1 fill-2.1 views-2.1
