# Release 2.0: the 125 MHz speed grade, a new tape-out database built in one
# pass of the flow

# Release 2.0 is release 1.4's RTL (the patches of 1.1, 1.2 and 1.4), with
# no patch of its own, and runs the whole flow in a folder laid out like the
# project's root: the patched copy's RTL, bench and model, the 125 MHz
# constraints under the functional mode's name, release 2.0's layout
# settings, and the project's flow, scripts and tools as they are. Its build
# folder is its own, and so is its technology set-up (build/tech_2_0, made
# by the rules below), to which the root's build/tech links.
R20_DIR      := build/release_2_0
R20_PATCHES  := $(ECO_PATCHES_1.4) $(sort $(wildcard eco/2.0/*.patch))
R20_SOURCE   := $(R20_DIR)/source
R20_ROOT     := $(R20_DIR)/root
R20_SETTINGS := flow/settings_2_0.tcl
R20_FUNC_SDC := constraints/cheddar_mac_func_125mhz.sdc
R20_CONFIG   := signoff/cheddar_mac_2_0.toml
R20_SIGNOFF  ?= build/signoff/cheddar_mac_2_0

.PHONY: source-2.0 synth-2.0 place-2.0 final-2.0

source-2.0: $(R20_SOURCE)/design.json

# Patched copy, whose design file names the copy and gives the 125 MHz
# periods, so that the bench and the power workload run at them. The
# functional mode's constraints are the 125 MHz file.
$(R20_SOURCE)/design.json: flow/patched_copy.py $(R20_PATCHES) $(R20_FUNC_SDC) design.json rtl/files.f $(RTL_FILES) $(wildcard tb/* model/* constraints/*)
	rm -rf $(R20_SOURCE)
	mkdir -p $(R20_SOURCE)
	cp -r $(ECO_COPIED) $(R20_SOURCE)/
	for patch in $(R20_PATCHES); do patch -d $(R20_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	cp $(R20_FUNC_SDC) $(R20_SOURCE)/constraints/cheddar_mac_func.sdc
	python3 flow/patched_copy.py $@ $(R20_SOURCE) --period core_clk=8.0 --period reg_clk=16.0 --sdc $(R20_FUNC_SDC)

# The root, whose build folder holds release 2.0's results
$(R20_ROOT)/.made: $(R20_SOURCE)/design.json
	rm -rf $(R20_ROOT)
	mkdir -p $(R20_ROOT)/build
	for item in Makefile flow scripts tools tests signoff doc eco; do \
		ln -s $(CURDIR)/$$item $(R20_ROOT)/$$item; done
	for item in rtl tb model constraints design.json; do \
		ln -s $(abspath $(R20_SOURCE))/$$item $(R20_ROOT)/$$item; done
	ln -s $(abspath $(R20_TECH_DIR)) $(R20_ROOT)/build/tech
	ln -s $(abspath build/signoff) $(R20_ROOT)/build/signoff
	touch $@

# The make of the root, with release 2.0's settings and its own technology
# set-up (below), which the root's build/tech links to.
r20_make = $(MAKE) -C $(R20_ROOT) FLOW_SETTINGS=$(R20_SETTINGS) TECH_TRACK_SHARE="$(R20_TRACK_SHARE)" \
	FINAL_INPUT=6_eco

# Release 2.0's technology set-up. Its routing fills Metal3 more densely than
# release 1.0's: the layer fit of run X15's routed nets put Metal3 at
# 0.1576 fF/um, 10.3% over the sparse bundle of the table and 12.7% of the
# way to the full bundle, so Metal3 takes an eighth of the way.
R20_TECH_DIR    := build/tech_2_0
R20_TRACK_SHARE := Metal3 0.125

.PHONY: tech-2.0
tech-2.0: $(R20_TECH_DIR)/tech.tcl

$(R20_TECH_DIR)/layer_rc.txt: $(TECH_DIR)/layer_rc.txt
	mkdir -p $(R20_TECH_DIR)
	cp -p $< $@

$(R20_TECH_DIR)/tech.tcl: flow/tech/make_tech.tcl $(R20_TECH_DIR)/layer_rc.txt
	TECH_DIR=$(R20_TECH_DIR) TECH_TRACK_SHARE="$(R20_TRACK_SHARE)" $(PNR_RUN) $< 2>&1 | tee $(R20_TECH_DIR)/make_tech.log

synth-2.0: $(R20_ROOT)/.made $(R20_TECH_DIR)/tech.tcl
	$(r20_make) synth

place-2.0: synth-2.0
	$(r20_make) place

final-2.0: synth-2.0
	$(r20_make) final

# Views for the chip, with the extraction of the filled layout, and the
# project's checks against release 2.0's sign-off. The correlation covers
# the checkpoints from the clock tree on, the routed repair among them, and
# the timing with fill stands in for sign-off's, which leaves the fill out.
R20_FILL        := $(R20_DIR)/fill/fill_metal.txt
R20_FILL_CHECKS := $(R20_DIR)/fill_checks

.PHONY: views-2.0 checks-2.0 place-correlation-2.0

R20_GDS         := $(R20_DIR)/fill/final.gds

views-2.0: final-2.0 $(R20_FILL)
	$(r20_make) handoff FILL_METAL=$(abspath $(R20_FILL)) HANDOFF_GDS=$(abspath $(R20_GDS))

checks-2.0: views-2.0 fill-checks-2.0
	$(r20_make) -k checks SIGNOFF_OUT=$(R20_SIGNOFF) HANDOFF_SIGNOFF=$(R20_SIGNOFF) SCAN_RELEASE=2.0 \
		FILL_METAL=$(abspath $(R20_FILL)) HANDOFF_GDS=$(abspath $(R20_GDS)) FINAL_GDS=$(abspath $(R20_GDS)) \
		CORRELATION_REFERENCE=$(abspath $(R20_FILL_CHECKS))/filled/func_slow.endpoints.txt \
		HANDOFF_PARASITICS=$(abspath $(R20_FILL_CHECKS))/parasitics

# The placement checkpoint's figure, which sets the placement margin. It is
# held to that margin (margin,place of the technology set-up), not to the
# 0.26 ns of the later checkpoints. A missing margin, a crash or a gap over
# the margin fails the target.
place-correlation-2.0: final-2.0
	rm -rf $(R20_ROOT)/build/checks/place_correlation
	margin=$$(awk '$$1 == "margin,place" { print $$2 }' $(R20_TECH_DIR)/tech.tcl); \
	test -n "$$margin" || { echo "SLACK CORRELATION FAIL: no margin,place in $(R20_TECH_DIR)/tech.tcl"; exit 1; }; \
	$(r20_make) check-slack-correlation SIGNOFF_OUT=$(R20_SIGNOFF) CHECKPOINTS=3_place \
		CHECKS=build/checks/place_correlation CORRELATION_LIMIT=$$margin \
		CORRELATION_REFERENCE=$(abspath $(R20_FILL_CHECKS))/filled/func_slow.endpoints.txt
	cat $(R20_ROOT)/build/checks/place_correlation/slack_correlation.txt

# Release 1.4's pins, as the floorplan of release 2.0 takes them. The table
# is committed, so that release 2.0 builds without release 1.4's layout;
# make pin-table-2.0 writes it anew from release 1.4's final database, and
# sign-off's frozen check compares release 2.0's pins with that database.
.PHONY: pin-table-2.0
pin-table-2.0: $(ECO_DIR_1.4)/layout/8_eco.def
	python3 flow/pin_table.py --def $< --out flow/pins_1_4.txt \
		--source "release 1.4's final database ($<, make eco-1.4)"

# Fill

# Release 2.0 is filled on every layer from its routed layout, with the
# critical nets timed at 125 MHz. The layout comes from the root's make, so
# its files wait for final-2.0.
R20_LAYOUT            := $(R20_ROOT)/build/layout
FILL_DIR_2.0          := $(R20_DIR)/fill
FILL_DEF_2.0          := $(R20_LAYOUT)/7_final.def
FILL_NETLIST_2.0      := $(R20_LAYOUT)/7_final.v
FILL_GDS_2.0          := $(R20_LAYOUT)/final.gds
FILL_CRITICAL_SDC_2.0 := $(R20_FUNC_SDC)

$(FILL_DEF_2.0) $(FILL_NETLIST_2.0) $(FILL_GDS_2.0): | final-2.0 ;

$(eval $(call fill_release,2.0))

# Timing with fill in every mode, against sign-off's slack of the same
# unfilled layout in R20_SIGNOFF, for which signoff run
# signoff/cheddar_mac_2_0.toml --only slack,parasitics is enough. The views
# take the filled extraction from parasitics/.
.PHONY: fill-checks-2.0
fill-checks-2.0: $(R20_FILL)
	$(MAKE) fill-checks FILL_METAL=$(R20_FILL) FILL_DEF=$(FILL_DEF_2.0) FILL_NETLIST=$(FILL_NETLIST_2.0) \
		FILL_CONFIG=$(R20_CONFIG) FILL_SIGNOFF=$(R20_SIGNOFF) FILL_DIR=$(R20_FILL_CHECKS) FILL_SDC_func=$(R20_FUNC_SDC) \
		FILL_RC_PART=flow/tech/fill_rc_2_0.txt FILL_TECH=$(R20_TECH_DIR)/tech.tcl
	mkdir -p $(R20_FILL_CHECKS)/parasitics
	ln -sfn ../filled/rcx_slow.spef $(R20_FILL_CHECKS)/parasitics/slow_1p08V_125C.spef
	ln -sfn ../filled/rcx.spef $(R20_FILL_CHECKS)/parasitics/typ_1p20V_25C.spef
	ln -sfn ../filled/rcx_fast.spef $(R20_FILL_CHECKS)/parasitics/fast_1p32V_m40C.spef

# Everything that release 2.0's sign-off reads
.PHONY: release-2.0
release-2.0: final-2.0 fill-2.0 views-2.0
