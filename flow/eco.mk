# ECO releases on the routed database of the release before

# Each release after 1.0 starts from the routed database of the release
# before it, and its patches go on top of that release's patches. Its new
# cells and nets take a prefix of their own, so that no name of an earlier
# ECO is used again. Release 1.1 cut its cones at nets of the same structure
# and let repair buffer any net, and keeps both, so that it rebuilds byte for
# byte, and its checkpoints as they were. Later releases cut the cones at nets
# of the same logic too, which brings in far fewer cells, repair only the nets
# that the change touched, until the margin within each round, and time the
# nets whose pins stay at a checkpoint on their extraction.
ECO_RELEASES := 1.1 1.2 1.3 1.4

ECO_DIR_1.1        := build/eco
ECO_PATCHES_1.1    := $(sort $(wildcard eco/1.1/*.patch))
ECO_START_1.1      := $(LAYOUT)/7_final
ECO_REFERENCE_1.1  := $(NETLIST)
ECO_PREFIX_1.1     := eco_
ECO_MATCH_1.1      := structure
ECO_REPAIR_1.1     := any
ECO_CHECKPOINT_1.1 := wired
ECO_CONFIG_1.1     := signoff/cheddar_mac_eco.toml
ECO_REMOVED_1.1    := signoff/cheddar_mac_eco_removed.toml
ECO_SIGNOFF_1.1    ?= build/signoff/cheddar_mac_eco
ECO_REASON_1.1     := cells of the old read-data cones that fed axi_rdata; the patched read multiplexer \
	replaces them, nothing reads them any more, and the ECO stage sweeps them from the changed registers' pins back

ECO_DIR_1.2        := build/eco_1_2
ECO_PATCHES_1.2    := $(ECO_PATCHES_1.1) $(sort $(wildcard eco/1.2/*.patch))
ECO_START_1.2      := $(ECO_DIR_1.1)/layout/8_eco
ECO_REFERENCE_1.2  := $(ECO_DIR_1.1)/synth/cheddar_mac.v
ECO_PREFIX_1.2     := eco_1_2_
ECO_MATCH_1.2      := logic
ECO_REPAIR_1.2     := touched
ECO_CHECKPOINT_1.2 := connected
ECO_CONFIG_1.2     := signoff/cheddar_mac_eco_1_2.toml
ECO_REMOVED_1.2    := signoff/cheddar_mac_eco_1_2_removed.toml
ECO_SIGNOFF_1.2    ?= build/signoff/cheddar_mac_eco_1_2
ECO_REASON_1.2     := cells of the old next-state logic of the window's sent entries, in which the CRC beat set \
	its entry without the range check; the checked logic replaces them, nothing reads them any more, and the ECO \
	stage sweeps them from the changed registers' pins back

# Release 1.3 changes no logic. It adds the spare cells, times scan capture
# and is filled after the stage.
ECO_DIR_1.3        := build/eco_1_3
ECO_PATCHES_1.3    := $(ECO_PATCHES_1.2)
ECO_START_1.3      := $(ECO_DIR_1.2)/layout/8_eco
ECO_REFERENCE_1.3  := $(ECO_DIR_1.2)/synth/cheddar_mac.v
ECO_PREFIX_1.3     := eco_1_3_
ECO_MATCH_1.3      := logic
ECO_REPAIR_1.3     := touched
ECO_CHECKPOINT_1.3 := connected
ECO_SPARES_1.3     := flow/spares.tcl
ECO_CAPTURE_1.3    := constraints/cheddar_mac_capture.sdc
ECO_DECAPS_1.3     := sg13g2_decap_4
ECO_CONFIG_1.3     := signoff/cheddar_mac_eco_1_3.toml
ECO_REMOVED_1.3    := signoff/cheddar_mac_eco_1_3_removed.toml
ECO_SIGNOFF_1.3    ?= build/signoff/cheddar_mac_eco_1_3
ECO_REASON_1.3     := release 1.3 adds spare cells and repairs only, and removes no cell, so the list stays empty

# Release 1.4 is the first metal-only ECO, on release 1.3's tape-out
# database: its logic change is made with 1.3's spare cells alone, by the
# stage's metal-only mode, which rewires spare pins from their tie nets as
# the plan of eco/1.4/spares.txt says, and adds, removes, moves and resizes
# no cell.
ECO_DIR_1.4        := build/eco_1_4
ECO_PATCHES_1.4    := $(ECO_PATCHES_1.3) $(sort $(wildcard eco/1.4/*.patch))
ECO_START_1.4      := $(ECO_DIR_1.3)/layout/8_eco
ECO_REFERENCE_1.4  := $(ECO_DIR_1.3)/synth/cheddar_mac.v
ECO_PREFIX_1.4     := eco_1_4_
ECO_MATCH_1.4      := logic
ECO_REPAIR_1.4     := none
ECO_CHECKPOINT_1.4 := connected
ECO_METAL_1.4      := eco/1.4/spares.txt
ECO_SPARE_CELLS_1.4 := eco_1_3_spare_
ECO_CAPTURE_1.4    := constraints/cheddar_mac_capture.sdc
ECO_CONFIG_1.4     := signoff/cheddar_mac_eco_1_4.toml
ECO_REMOVED_1.4    := signoff/cheddar_mac_eco_1_4_removed.toml
ECO_SIGNOFF_1.4    ?= build/signoff/cheddar_mac_eco_1_4
ECO_REASON_1.4     := release 1.4 is a metal-only ECO and removes no cell, so the list stays empty

# The GDS that each release signs, and for a filled one its fill and the
# project's checks of the timing with fill, which stand in beside sign-off
ECO_GDS_1.1         := $(ECO_DIR_1.1)/layout/final.gds
ECO_GDS_1.2         := $(ECO_DIR_1.2)/layout/final.gds
ECO_GDS_1.3         := $(ECO_DIR_1.3)/fill/final.gds
ECO_FILL_1.3        := $(ECO_DIR_1.3)/fill/fill_metal.txt
ECO_FILL_CHECKS_1.3 := $(ECO_DIR_1.3)/fill_checks
ECO_GDS_1.4         := $(ECO_DIR_1.4)/fill/final.gds
ECO_FILL_1.4        := $(ECO_DIR_1.4)/fill/fill_metal.txt
ECO_FILL_CHECKS_1.4 := $(ECO_DIR_1.4)/fill_checks

# Decaps in place of fillers, for a release that sets ECO_DECAPS_x: each
# filler of 8 sites is two slots of the 4-site decap, one of 4 sites one;
# a slot where the decap's Metal1 would come within the clearance of the
# routed Metal1 (0.22 um is the widest Metal1 spacing of the technology
# LEF) keeps a filler of 4 sites
ECO_DECAP_SPACER    := sg13g2_fill_4
ECO_DECAP_SLOTS     := sg13g2_fill_8=2 sg13g2_fill_4=1
ECO_DECAP_CLEARANCE := 0.25

ECO_COPIED   := rtl tb model constraints design.json
ECO_CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef
ECO_FINAL    := 7_final.odb 7_final.def 7_final.v 7_final_pg.v 7_final.sdc 7_final_views.sdc \
	7_final.spef 7_final_slow.spef 7_final_fast.spef

# The rules of one release: $(1) is the release, $(2) the suffix of its
# targets (empty for release 1.1, which keeps its names)
define eco_release
ECO_SOURCE_$(1) := $(ECO_DIR_$(1))/source
ECO_SYNTH_$(1)  := $(ECO_DIR_$(1))/synth
ECO_LAYOUT_$(1) := $(ECO_DIR_$(1))/layout
ECO_ROOT_$(1)   := $(ECO_DIR_$(1))/root

.PHONY: eco$(2) eco-source$(2) eco-synth$(2) eco-views$(2) eco-checks$(2) eco-exceptions$(2) eco-removed$(2)

# The synthesized netlist is sign-off's reference for equivalence. A
# metal-only release does not need it for its cones, so it is named here.
eco$(2): $(ECO_DIR_$(1))/layout/8_eco.odb eco-removed$(2) $(ECO_GDS_$(1)) \
	$(ECO_DIR_$(1))/layout/8_eco.png eco-views$(2) $(ECO_DIR_$(1))/synth/cheddar_mac.v

eco-source$(2): $(ECO_DIR_$(1))/source/design.json
eco-synth$(2): $(ECO_DIR_$(1))/synth/cheddar_mac.v

$(ECO_START_$(1)).v $(ECO_START_$(1)).def: $(ECO_START_$(1)).odb ;

# Patched copy, whose design file names the copy
$(ECO_DIR_$(1))/source/design.json: $(ECO_PATCHES_$(1)) design.json rtl/files.f $(RTL_FILES) $(wildcard tb/* model/*)
	rm -rf $(ECO_DIR_$(1))/source
	mkdir -p $(ECO_DIR_$(1))/source
	cp -r $(ECO_COPIED) $(ECO_DIR_$(1))/source/
	for patch in $(ECO_PATCHES_$(1)); do patch -d $(ECO_DIR_$(1))/source -p1 --no-backup-if-mismatch < $$$$patch; done
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		copy = lambda path: sys.argv[2] + "/" + path; \
		design["files"] = [copy(path) for path in design["files"]]; \
		design["inc"] = [copy(path) for path in design["inc"]]; \
		design["model"] = copy(design["model"]); \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [copy(path) for path in design["bench"]["inc"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $$@ $(ECO_DIR_$(1))/source

# Synthesis of the copy, with release 1.0's script and settings
$(ECO_DIR_$(1))/synth/cheddar_mac.v: $(ECO_DIR_$(1))/source/design.json $(SYNTH_SCRIPT) $(TECH_DIR)/tech.tcl
	mkdir -p $(ECO_DIR_$(1))/synth
	cd $(ECO_DIR_$(1))/source && TECH_DIR=$(abspath $(TECH_DIR)) SYNTH_DIR=$(abspath $(ECO_DIR_$(1))/synth) \
		THREADS=$$(THREADS) WINDOW= $(SYNTH) $(abspath $(SYNTH_SCRIPT)) 2>&1 | tee $(abspath $(ECO_DIR_$(1))/synth)/synth.log

# Registers whose next state changed against the release before, and the
# cones to bring in
$(ECO_DIR_$(1))/compare/report.json: tools/netlist_compare.sh tools/cut_new_registers.py $(ECO_DIR_$(1))/synth/cheddar_mac.v \
		$(ECO_REFERENCE_$(1))
	THREADS=$$(THREADS) tools/netlist_compare.sh $(ECO_REFERENCE_$(1)) $(ECO_DIR_$(1))/synth/cheddar_mac.v \
		$(ECO_DIR_$(1))/compare 2>&1 | tee $(ECO_DIR_$(1))/compare.log

$(ECO_DIR_$(1))/cones.json: flow/eco_cones.py $(ECO_DIR_$(1))/compare/report.json $(ECO_START_$(1)).v
	python3 flow/eco_cones.py --new $(ECO_DIR_$(1))/synth/cheddar_mac.v --database $(ECO_START_$(1)).v \
		--differences $(ECO_DIR_$(1))/compare/report.json $(addprefix --lef ,$(ECO_LEF)) \
		--prefix $(ECO_PREFIX_$(1)) --match $(ECO_MATCH_$(1)) --liberty $(ECO_CELL_LIB) \
		--out $$@ --tcl $(ECO_DIR_$(1))/cones.tcl 2>&1 | tee $(ECO_DIR_$(1))/cones.log

# A metal-only release's spares, found by kind and distance on the start
# database
ifneq ($(ECO_METAL_$(1)),)
$(ECO_DIR_$(1))/spares.tcl: flow/spare_select.py $(ECO_METAL_$(1)) $(ECO_START_$(1)).def
	mkdir -p $(ECO_DIR_$(1))
	python3 flow/spare_select.py --def $(ECO_START_$(1)).def $(addprefix --lef ,$(ECO_LEF)) --plan $(ECO_METAL_$(1)) \
		--spares $(ECO_SPARE_CELLS_$(1)) --tcl $$@ --report $(ECO_DIR_$(1))/spares.rpt

$(ECO_DIR_$(1))/spares.rpt: $(ECO_DIR_$(1))/spares.tcl ;
endif

# The stage
$(ECO_DIR_$(1))/layout/8_eco.odb: flow/eco.tcl $(BACKEND_COMMON) $(ECO_START_$(1)).odb \
		$(if $(ECO_METAL_$(1)),$(ECO_DIR_$(1))/spares.tcl,$(ECO_DIR_$(1))/cones.json) \
		$(ECO_SPARES_$(1)) $(ECO_CAPTURE_$(1)) $(if $(ECO_DECAPS_$(1)),flow/decap_select.py)
	rm -rf $(ECO_DIR_$(1))/layout/reports
	mkdir -p $(ECO_DIR_$(1))/layout
	ECO_DIR=$(ECO_DIR_$(1))/layout ECO_CONES=$(ECO_DIR_$(1))/cones.tcl ECO_START=$(ECO_START_$(1)).odb \
		$(if $(ECO_METAL_$(1)),ECO_METAL=$(ECO_DIR_$(1))/spares.tcl) \
		ECO_PREFIX=$(ECO_PREFIX_$(1)) ECO_REPAIR=$(ECO_REPAIR_$(1)) \
		ECO_CHECKPOINT=$(ECO_CHECKPOINT_$(1)) ECO_SPARES=$(ECO_SPARES_$(1)) ECO_CAPTURE=$(ECO_CAPTURE_$(1)) \
		$(if $(ECO_DECAPS_$(1)),ECO_DECAPS=$(ECO_DECAPS_$(1)) ECO_DECAP_SPACER=$(ECO_DECAP_SPACER) \
		ECO_DECAP_SLOTS="$(ECO_DECAP_SLOTS)" ECO_DECAP_CLEARANCE=$(ECO_DECAP_CLEARANCE) \
		ECO_DECAP_LEF="$(LAYOUT_LEF)" ECO_PYTHON=$(PYTHON_EXE)) \
		$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(ECO_DIR_$(1))/layout/8_eco.log

$(ECO_DIR_$(1))/layout/final.gds: scripts/merge_gds.py $(ECO_DIR_$(1))/layout/8_eco.odb
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR_$(1))/layout/8_eco.def \
		$(addprefix --lef ,$(LAYOUT_LEF)) $(addprefix --gds ,$(CELL_GDS)) \
		--map $(PLATFORM_DIR)/sg13g2.map --top cheddar_mac --out $$@ 2>&1 | tee $(ECO_DIR_$(1))/layout/final_gds.log

$(ECO_DIR_$(1))/layout/8_eco.png: scripts/eco_picture.py $(ECO_DIR_$(1))/layout/8_eco.odb $(ECO_START_$(1)).def \
		$(if $(ECO_METAL_$(1)),$(ECO_DIR_$(1))/spares.rpt)
	$(PYTHON_EXE) scripts/eco_picture.py --start $(ECO_START_$(1)).def --def $(ECO_DIR_$(1))/layout/8_eco.def \
		$(addprefix --lef ,$(ECO_LEF)) $(if $(ECO_METAL_$(1)),--used $(ECO_DIR_$(1))/spares.rpt) --out $$@

# The views and the project's checks of the ECO run in a folder laid out like
# the project's root, so that the flow's own scripts serve it as they are:
# the ECO's database under the final stage's names, the patched copy's RTL,
# release 1.0's floorplan and placement, and everything else as it is.
$(ECO_DIR_$(1))/root/.made: $(ECO_DIR_$(1))/layout/8_eco.odb $(ECO_GDS_$(1)) \
		$(ECO_DIR_$(1))/source/design.json
	rm -rf $(ECO_DIR_$(1))/root
	mkdir -p $(addprefix $(ECO_DIR_$(1))/root/build/,layout/reports layout/logs handoff)
	for item in Makefile flow scripts tools tests constraints signoff doc; do \
		ln -s $(CURDIR)/$$$$item $(ECO_DIR_$(1))/root/$$$$item; done
	for item in rtl tb model design.json; do \
		ln -s $(abspath $(ECO_DIR_$(1))/source)/$$$$item $(ECO_DIR_$(1))/root/$$$$item; done
	ln -s $(abspath $(TECH_DIR)) $(ECO_DIR_$(1))/root/build/tech
	ln -s $(abspath $(ECO_DIR_$(1))/synth) $(ECO_DIR_$(1))/root/build/synth
	ln -s $(abspath build/signoff) $(ECO_DIR_$(1))/root/build/signoff
	for file in $(ECO_FINAL); do \
		ln -s $(abspath $(ECO_DIR_$(1))/layout)/$$$${file/7_final/8_eco} $(ECO_DIR_$(1))/root/build/layout/$$$$file; done
	ln -s $(abspath $(ECO_GDS_$(1))) $(ECO_DIR_$(1))/root/build/layout/final.gds
	for file in 1_floorplan.def 3_place.v; do \
		ln -s $(abspath $(LAYOUT))/$$$$file $(ECO_DIR_$(1))/root/build/layout/$$$$file; done
	for file in $(ECO_DIR_$(1))/layout/reports/*; do \
		ln -s $(CURDIR)/$$$$file $(ECO_DIR_$(1))/root/build/layout/reports/; done
	touch $$@

eco-views$(2): $(ECO_DIR_$(1))/root/.made
	$$(call eco_make,$(1)) handoff $(if $(ECO_FILL_$(1)),FILL_METAL=$(abspath $(ECO_FILL_$(1))))

# The project's checks on the ECO's layout, against the ECO's sign-off. Its
# checkpoints are the global route of each repair round and the extracted
# end. The stage runs at least two rounds.
# A filled release is held to the timing with fill: its checkpoints
# correlate with that timing's endpoints, and its views equal that
# extraction.
eco-checks$(2): $(ECO_DIR_$(1))/root/.made eco-views$(2) $(if $(ECO_FILL_$(1)),eco-fill-checks$(2))
	checkpoints="$$$$(ls $(ECO_DIR_$(1))/layout/reports | sed -n 's/^\(8_eco_grt[0-9]\)\.endpoints\.txt$$$$/\1/p' | tr '\n' ' ')" && \
	test -n "$$$$checkpoints" && \
	$$(call eco_make,$(1)) -k checks SIGNOFF_OUT=$$(ECO_SIGNOFF_$(1)) HANDOFF_SIGNOFF=$$(ECO_SIGNOFF_$(1)) SCAN_RELEASE=$(1) \
		CHECKPOINTS="$$$${checkpoints}8_eco" $(if $(ECO_FILL_$(1)),FILL_METAL=$(abspath $(ECO_FILL_$(1))) \
		CORRELATION_REFERENCE=$(abspath $(ECO_FILL_CHECKS_$(1)))/filled/func_slow.endpoints.txt \
		HANDOFF_PARASITICS=$(abspath $(ECO_FILL_CHECKS_$(1)))/parasitics)

# Timing with fill, against the release's sign-off of the unfilled extraction
.PHONY: eco-fill-checks$(2)
eco-fill-checks$(2): $(ECO_GDS_$(1))
	$(MAKE) fill-checks FILL_METAL=$(ECO_FILL_$(1)) FILL_DEF=$(ECO_DIR_$(1))/layout/8_eco.def \
		FILL_NETLIST=$(ECO_DIR_$(1))/layout/8_eco.v FILL_CONFIG=$(ECO_CONFIG_$(1)) \
		FILL_SIGNOFF=$$(ECO_SIGNOFF_$(1)) FILL_DIR=$(ECO_FILL_CHECKS_$(1))
	mkdir -p $(ECO_FILL_CHECKS_$(1))/parasitics
	ln -sfn ../filled/rcx_slow.spef $(ECO_FILL_CHECKS_$(1))/parasitics/slow_1p08V_125C.spef
	ln -sfn ../filled/rcx.spef $(ECO_FILL_CHECKS_$(1))/parasitics/typ_1p20V_25C.spef
	ln -sfn ../filled/rcx_fast.spef $(ECO_FILL_CHECKS_$(1))/parasitics/fast_1p32V_m40C.spef

.PHONY: eco-fill-checks-selftest$(2)
eco-fill-checks-selftest$(2): eco-fill-checks$(2)
	$(MAKE) fill-checks-selftest FILL_METAL=$(ECO_FILL_$(1)) FILL_DEF=$(ECO_DIR_$(1))/layout/8_eco.def \
		FILL_NETLIST=$(ECO_DIR_$(1))/layout/8_eco.v FILL_CONFIG=$(ECO_CONFIG_$(1)) \
		FILL_SIGNOFF=$$(ECO_SIGNOFF_$(1)) FILL_DIR=$(ECO_FILL_CHECKS_$(1))

# The frozen check's exceptions are the cells that the stage removed. The list
# is committed, and the stage fails when it changes, so that a change of the
# removed logic shows in a commit. make eco-exceptions writes it anew.
eco-exceptions$(2): $(ECO_DIR_$(1))/layout/8_eco.odb
	python3 flow/eco_removed.py --removed $(ECO_DIR_$(1))/layout/reports/removed_cells.txt \
		--toml $(ECO_REMOVED_$(1)) --reason "$(ECO_REASON_$(1))" --target eco-exceptions$(2)

eco-removed$(2): flow/eco_removed.py $(ECO_DIR_$(1))/layout/8_eco.odb
	python3 flow/eco_removed.py --removed $(ECO_DIR_$(1))/layout/reports/removed_cells.txt \
		--toml $(ECO_REMOVED_$(1)) --reason "$(ECO_REASON_$(1))" --target eco-exceptions$(2) --check
endef

# The make of a release's root takes the final database as made
eco_make = $(MAKE) -C $(ECO_ROOT_$(1)) $(addprefix -o build/layout/,$(ECO_FINAL) final.gds 1_floorplan.def 3_place.v)

$(eval $(call eco_release,1.1,))
$(eval $(call eco_release,1.2,-1.2))
$(eval $(call eco_release,1.3,-1.3))
$(eval $(call eco_release,1.4,-1.4))
