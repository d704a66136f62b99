# Release 2.2: release 2.1 with the receive repair of release 2.2 (a resync
# to a base ahead of the head keeps the marks and skips forward), a new
# tape-out database built in one pass

# Release 2.2 starts from release 2.1's RTL with release 2.2's patches on
# top, and runs the whole flow in a folder laid out like the project's root,
# as releases 2.0 and 2.1 do: the 125 MHz constraints, release 2.0's layout
# settings, spare plan and pins (release 1.4's), release 2.1's technology
# set-up, and the project's flow, scripts and tools as they are.
R22_DIR      := build/release_2_2
R22_PATCHES  := $(R21_PATCHES) $(sort $(wildcard eco/2.2/*.patch))
R22_SOURCE   := $(R22_DIR)/source
R22_ROOT     := $(R22_DIR)/root
R22_SETTINGS := $(R20_SETTINGS)
R22_FUNC_SDC := $(R20_FUNC_SDC)
R22_CONFIG   := signoff/cheddar_mac_2_2.toml
R22_SIGNOFF  ?= build/signoff/cheddar_mac_2_2

.PHONY: source-2.2 synth-2.2 place-2.2 final-2.2

source-2.2: $(R22_SOURCE)/design.json

# Patched copy, whose design file names the copy and gives the 125 MHz periods
$(R22_SOURCE)/design.json: flow/patched_copy.py $(R22_PATCHES) $(R22_FUNC_SDC) design.json rtl/files.f $(RTL_FILES) $(wildcard tb/* model/* constraints/*)
	rm -rf $(R22_SOURCE)
	mkdir -p $(R22_SOURCE)
	cp -r $(ECO_COPIED) $(R22_SOURCE)/
	for patch in $(R22_PATCHES); do patch -d $(R22_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	cp $(R22_FUNC_SDC) $(R22_SOURCE)/constraints/cheddar_mac_func.sdc
	python3 flow/patched_copy.py $@ $(R22_SOURCE) --period core_clk=8.0 --period reg_clk=16.0 --sdc $(R22_FUNC_SDC)

# The root, whose build folder holds release 2.2's results
$(R22_ROOT)/.made: $(R22_SOURCE)/design.json
	rm -rf $(R22_ROOT)
	mkdir -p $(R22_ROOT)/build
	for item in Makefile flow scripts tools tests signoff doc eco; do \
		ln -s $(CURDIR)/$$item $(R22_ROOT)/$$item; done
	for item in rtl tb model constraints design.json; do \
		ln -s $(abspath $(R22_SOURCE))/$$item $(R22_ROOT)/$$item; done
	ln -s $(abspath $(R22_TECH_DIR)) $(R22_ROOT)/build/tech
	ln -s $(abspath build/signoff) $(R22_ROOT)/build/signoff
	touch $@

# The make of the root, with release 2.0's settings and release 2.1's
# technology set-up, which release 2.2 shares: its layout is release 2.1's
# with about twenty flops more
r22_make = $(MAKE) -C $(R22_ROOT) FLOW_SETTINGS=$(R22_SETTINGS) TECH_TRACK_SHARE="$(R21_TRACK_SHARE)" \
	FINAL_INPUT=6_eco

R22_TECH_DIR := $(R21_TECH_DIR)

synth-2.2: $(R22_ROOT)/.made $(R22_TECH_DIR)/tech.tcl
	$(r22_make) synth

place-2.2: synth-2.2
	$(r22_make) place

final-2.2: synth-2.2
	$(r22_make) final

# Views for the chip, with the extraction of the filled layout, and the
# project's checks against release 2.2's sign-off, as for release 2.1
R22_FILL        := $(R22_DIR)/fill/fill_metal.txt
R22_FILL_CHECKS := $(R22_DIR)/fill_checks
R22_GDS         := $(R22_DIR)/fill/final.gds

.PHONY: views-2.2 checks-2.2 place-correlation-2.2

views-2.2: final-2.2 $(R22_FILL)
	$(r22_make) handoff FILL_METAL=$(abspath $(R22_FILL)) HANDOFF_GDS=$(abspath $(R22_GDS))

checks-2.2: views-2.2 fill-checks-2.2
	$(r22_make) -k checks SIGNOFF_OUT=$(R22_SIGNOFF) HANDOFF_SIGNOFF=$(R22_SIGNOFF) SCAN_RELEASE=2.2 \
		FILL_METAL=$(abspath $(R22_FILL)) HANDOFF_GDS=$(abspath $(R22_GDS)) FINAL_GDS=$(abspath $(R22_GDS)) \
		CORRELATION_REFERENCE=$(abspath $(R22_FILL_CHECKS))/filled/func_slow.endpoints.txt \
		HANDOFF_PARASITICS=$(abspath $(R22_FILL_CHECKS))/parasitics

# The placement checkpoint, held to margin,place of the technology set-up.
# A missing margin, a crash or a gap over the margin fails the target.
place-correlation-2.2: final-2.2
	rm -rf $(R22_ROOT)/build/checks/place_correlation
	margin=$$(awk '$$1 == "margin,place" { print $$2 }' $(R22_TECH_DIR)/tech.tcl); \
	test -n "$$margin" || { echo "SLACK CORRELATION FAIL: no margin,place in $(R22_TECH_DIR)/tech.tcl"; exit 1; }; \
	$(r22_make) check-slack-correlation SIGNOFF_OUT=$(R22_SIGNOFF) CHECKPOINTS=3_place \
		CHECKS=build/checks/place_correlation CORRELATION_LIMIT=$$margin \
		CORRELATION_REFERENCE=$(abspath $(R22_FILL_CHECKS))/filled/func_slow.endpoints.txt
	cat $(R22_ROOT)/build/checks/place_correlation/slack_correlation.txt

# Fill: every layer from the routed layout, with the critical nets timed at
# 125 MHz
R22_LAYOUT            := $(R22_ROOT)/build/layout
FILL_DIR_2.2          := $(R22_DIR)/fill
FILL_DEF_2.2          := $(R22_LAYOUT)/7_final.def
FILL_NETLIST_2.2      := $(R22_LAYOUT)/7_final.v
FILL_GDS_2.2          := $(R22_LAYOUT)/final.gds
FILL_CRITICAL_SDC_2.2 := $(R22_FUNC_SDC)

$(FILL_DEF_2.2) $(FILL_NETLIST_2.2) $(FILL_GDS_2.2): | final-2.2 ;

$(eval $(call fill_release,2.2))

# Timing with fill in every mode, against sign-off's slack of the same
# unfilled layout in R22_SIGNOFF (signoff run signoff/cheddar_mac_2_2.toml
# --only slack,parasitics is enough), with release 2.1's fill part of the
# RC table
.PHONY: fill-checks-2.2
fill-checks-2.2: $(R22_FILL)
	$(MAKE) fill-checks FILL_METAL=$(R22_FILL) FILL_DEF=$(FILL_DEF_2.2) FILL_NETLIST=$(FILL_NETLIST_2.2) \
		FILL_CONFIG=$(R22_CONFIG) FILL_SIGNOFF=$(R22_SIGNOFF) FILL_DIR=$(R22_FILL_CHECKS) FILL_SDC_func=$(R22_FUNC_SDC) \
		FILL_RC_PART=flow/tech/fill_rc_2_1.txt FILL_TECH=$(R22_TECH_DIR)/tech.tcl
	mkdir -p $(R22_FILL_CHECKS)/parasitics
	ln -sfn ../filled/rcx_slow.spef $(R22_FILL_CHECKS)/parasitics/slow_1p08V_125C.spef
	ln -sfn ../filled/rcx.spef $(R22_FILL_CHECKS)/parasitics/typ_1p20V_25C.spef
	ln -sfn ../filled/rcx_fast.spef $(R22_FILL_CHECKS)/parasitics/fast_1p32V_m40C.spef

# Everything that release 2.2's sign-off reads
.PHONY: release-2.2
release-2.2: final-2.2 fill-2.2 views-2.2
