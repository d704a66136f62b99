# Release 1.1: the ECO on release 1.0's routed database

ECO           := build/eco
ECO_SOURCE    := $(ECO)/source
ECO_SYNTH     := $(ECO)/synth
ECO_LAYOUT    := $(ECO)/layout
ECO_ROOT      := $(ECO)/root
ECO_PATCHES   := $(sort $(wildcard eco/1.1/*.patch))
ECO_COPIED    := rtl tb model constraints design.json
ECO_SIGNOFF   := build/signoff/cheddar_mac_eco
ECO_LEF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef
ECO_FINAL     := 7_final.odb 7_final.def 7_final.v 7_final_pg.v 7_final.sdc 7_final_views.sdc \
	7_final.spef 7_final_slow.spef 7_final_fast.spef
ECO_VIEWS      = $(addprefix $(ECO_ROOT)/build/handoff/cheddar_mac,.gds .lef .v _pg.v .sdc) \
	$(foreach corner,$(CORNERS),$(ECO_ROOT)/build/handoff/cheddar_mac_$(corner).lib $(ECO_ROOT)/build/handoff/cheddar_mac_$(corner).spef)

.PHONY: eco eco-source eco-synth eco-views eco-checks

eco: $(ECO_LAYOUT)/8_eco.odb eco-removed $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/8_eco.png eco-views

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SYNTH)/cheddar_mac.v

# Patched copy, whose design file names the copy
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json rtl/files.f $(RTL_FILES) $(wildcard tb/* model/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		copy = lambda path: sys.argv[2] + "/" + path; \
		design["files"] = [copy(path) for path in design["files"]]; \
		design["inc"] = [copy(path) for path in design["inc"]]; \
		design["model"] = copy(design["model"]); \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		design["bench"]["inc"] = [copy(path) for path in design["bench"]["inc"]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SOURCE)

# Synthesis of the copy, with release 1.0's script and settings
$(ECO_SYNTH)/cheddar_mac.v: $(ECO_SOURCE)/design.json $(SYNTH_SCRIPT) $(TECH_DIR)/tech.tcl
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && TECH_DIR=$(abspath $(TECH_DIR)) SYNTH_DIR=$(abspath $(ECO_SYNTH)) THREADS=$(THREADS) WINDOW= \
		$(SYNTH) $(abspath $(SYNTH_SCRIPT)) 2>&1 | tee $(abspath $(ECO_SYNTH))/synth.log

# Registers whose next state changed, and the cones to bring in
$(ECO)/compare/report.json: $(ECO_SYNTH)/cheddar_mac.v $(NETLIST)
	THREADS=$(THREADS) tools/netlist_compare.sh $(NETLIST) $(ECO_SYNTH)/cheddar_mac.v $(ECO)/compare \
		2>&1 | tee $(ECO)/compare.log

$(ECO)/cones.json: flow/eco_cones.py $(ECO)/compare/report.json $(LAYOUT)/7_final.v
	python3 flow/eco_cones.py --new $(ECO_SYNTH)/cheddar_mac.v --database $(LAYOUT)/7_final.v \
		--differences $(ECO)/compare/report.json $(addprefix --lef ,$(ECO_LEF)) --out $@ --tcl $(ECO)/cones.tcl \
		2>&1 | tee $(ECO)/cones.log

# The stage
$(ECO_LAYOUT)/8_eco.odb: flow/eco.tcl $(BACKEND_COMMON) $(ECO)/cones.json $(LAYOUT)/7_final.odb
	rm -rf $(ECO_LAYOUT)/reports
	mkdir -p $(ECO_LAYOUT)
	ECO_DIR=$(ECO_LAYOUT) ECO_CONES=$(ECO)/cones.tcl $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(ECO_LAYOUT)/8_eco.log

$(ECO_LAYOUT)/final.gds: scripts/merge_gds.py $(ECO_LAYOUT)/8_eco.odb
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_LAYOUT)/8_eco.def \
		$(addprefix --lef ,$(LAYOUT_LEF)) $(addprefix --gds ,$(CELL_GDS)) \
		--map $(PLATFORM_DIR)/sg13g2.map --top cheddar_mac --out $@ 2>&1 | tee $(ECO_LAYOUT)/final_gds.log

$(ECO_LAYOUT)/8_eco.png: scripts/eco_picture.py $(ECO_LAYOUT)/8_eco.odb
	$(PYTHON_EXE) scripts/eco_picture.py --start $(LAYOUT)/7_final.def --def $(ECO_LAYOUT)/8_eco.def \
		$(addprefix --lef ,$(ECO_LEF)) --out $@

# The views and the project's checks of the ECO run in a folder laid out like
# the project's root, so that the flow's own scripts serve it as they are:
# the ECO's database under the final stage's names, the patched copy's RTL,
# and everything else as it is.
$(ECO_ROOT)/.made: $(ECO_LAYOUT)/8_eco.odb $(ECO_LAYOUT)/final.gds $(ECO_SOURCE)/design.json
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)/build/layout/reports $(ECO_ROOT)/build/layout/logs $(ECO_ROOT)/build/handoff
	for item in Makefile flow scripts tools tests constraints signoff doc; do ln -s $(abspath $$item) $(ECO_ROOT)/$$item; done
	for item in rtl tb model design.json; do ln -s $(abspath $(ECO_SOURCE))/$$item $(ECO_ROOT)/$$item; done
	ln -s $(abspath $(TECH_DIR)) $(ECO_ROOT)/build/tech
	ln -s $(abspath $(ECO_SYNTH)) $(ECO_ROOT)/build/synth
	ln -s $(abspath build/signoff) $(ECO_ROOT)/build/signoff
	for file in $(ECO_FINAL); do ln -s $(abspath $(ECO_LAYOUT))/$${file/7_final/8_eco} $(ECO_ROOT)/build/layout/$$file; done
	ln -s $(abspath $(ECO_LAYOUT))/final.gds $(ECO_ROOT)/build/layout/final.gds
	for file in 1_floorplan.def 3_place.v; do ln -s $(abspath $(LAYOUT))/$$file $(ECO_ROOT)/build/layout/$$file; done
	for file in $(ECO_LAYOUT)/reports/*; do ln -s $(abspath $$file) $(ECO_ROOT)/build/layout/reports/; done
	touch $@

# The make of the root takes the final database as made
ECO_MAKE = $(MAKE) -C $(ECO_ROOT) $(addprefix -o build/layout/,$(ECO_FINAL) final.gds 1_floorplan.def 3_place.v)

eco-views: $(ECO_ROOT)/.made
	$(ECO_MAKE) handoff

# The project's checks on the ECO's layout, against the ECO's sign-off. Its
# checkpoints are the global route of each repair round and the extracted
# end. The stage runs at least two rounds.
eco-checks: $(ECO_ROOT)/.made eco-views
	checkpoints="$$(ls $(ECO_LAYOUT)/reports | sed -n 's/^\(8_eco_grt[0-9]\)\.endpoints\.txt$$/\1/p' | tr '\n' ' ')" && \
	test -n "$$checkpoints" && \
	$(ECO_MAKE) -k checks SIGNOFF_OUT=$(ECO_SIGNOFF) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
		CHECKPOINTS="$${checkpoints}8_eco"

# The frozen check's exceptions are the cells that the stage removed. The list
# is committed, and the stage fails when it changes, so that a change of the
# removed logic shows in a commit. make eco-exceptions writes it anew.
ECO_REMOVED := signoff/cheddar_mac_eco_removed.toml

.PHONY: eco-exceptions eco-removed

eco-exceptions: $(ECO_LAYOUT)/8_eco.odb
	python3 flow/eco_removed.py --removed $(ECO_LAYOUT)/reports/removed_cells.txt --toml $(ECO_REMOVED)

eco-removed: flow/eco_removed.py $(ECO_LAYOUT)/8_eco.odb
	python3 flow/eco_removed.py --removed $(ECO_LAYOUT)/reports/removed_cells.txt --toml $(ECO_REMOVED) --check

# A bench run that release 1.1's bench leaves out because the RTL fails it
# (design review L2): an ACK that frees a subframe whose CRC beat has not
# gone. It fails until the RTL is fixed, and stands in signoff/pending.
ECO_MISS := $(ECO)/ack_frees_unsent

.PHONY: check-eco-ack-frees-unsent

check-eco-ack-frees-unsent: $(ECO_SOURCE)/design.json tests/cases/ack_frees_unsent_subframe.patch
	rm -rf $(ECO_MISS)
	mkdir -p $(ECO_MISS)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_MISS)/
	patch -d $(ECO_MISS) -p1 < tests/cases/ack_frees_unsent_subframe.patch
	cd $(ECO_MISS) && $(SIM) sim --threads 1 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps --top cheddar_mac_tb \
		-f rtl/files.f -f tb/bench.f $(BENCH_MODELS) +test=acks +period_ns=$(BENCH_PERIOD_NS) > run.log 2>&1 || true
	grep "BENCH FAIL\|^FAIL\|retransmission" $(ECO_MISS)/run.log | head -n 3 || true
	tail -n 1 $(ECO_MISS)/run.log | grep -qx 'BENCH PASS'
