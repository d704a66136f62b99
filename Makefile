# Cheddar-MAC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := final

include tools/tools.mk
include tools/bench.mk
-include flow/synth.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/proofs.mk

export THREADS
OPENROAD ?= openroad

LAYOUT := build/layout
LOGS := $(LAYOUT)/logs
NETLIST := build/synth/cheddar_mac.v
TECH_SETUP := build/tech/tech.tcl
FUNC_SDC := constraints/cheddar_mac_func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SETTINGS) $(TECH_SETUP)

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-broken clean
.PHONY: cts grt drt final handoff

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
place: $(LAYOUT)/3_place.odb $(LAYOUT)/3_place.png
picture: $(LAYOUT)/3_place.png

$(LAYOUT)/1_floorplan.odb: flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(NETLIST) $(FUNC_SDC)
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(LAYOUT)/2_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT)/1_floorplan.odb
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

$(LAYOUT)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(wildcard flow/spares*.tcl) \
		$(FLOW_COMMON) $(FUNC_SDC) $(LAYOUT)/2_pdn.odb
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(LAYOUT)/3_place.png: scripts/layout_picture.tcl $(LAYOUT)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl 2>&1 | tee $(LOGS)/3_place_picture.log

# Clock tree, routing and the final views
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
BACKEND_COMMON := $(FLOW_COMMON) flow/timing.tcl $(FUNC_SDC)
LAYOUT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds

cts: $(LAYOUT)/4_cts.odb
grt: $(LAYOUT)/5_grt.odb
drt: $(LAYOUT)/6_drt.odb
final: $(LAYOUT)/7_final.odb $(LAYOUT)/final.gds $(LAYOUT)/7_final.png

$(LAYOUT)/4_cts.odb: flow/cts.tcl $(wildcard flow/cts_*.tcl) $(BACKEND_COMMON) $(LAYOUT)/3_place.odb
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(LAYOUT)/5_grt.odb: flow/grt.tcl $(BACKEND_COMMON) $(LAYOUT)/4_cts.odb
	$(PNR_RUN) flow/grt.tcl 2>&1 | tee $(LOGS)/5_grt.log

$(LAYOUT)/6_drt.odb: flow/drt.tcl $(BACKEND_COMMON) $(LAYOUT)/5_grt.odb
	$(PNR_RUN) flow/drt.tcl 2>&1 | tee $(LOGS)/6_drt.log

# A release whose settings give route_eco_rounds repairs the routed layout
# before the final stage, and names that stage here
FINAL_INPUT ?= 6_drt

$(LAYOUT)/6_eco.odb: flow/route_eco.tcl $(BACKEND_COMMON) $(LAYOUT)/6_drt.odb
	$(PNR_RUN) flow/route_eco.tcl 2>&1 | tee $(LOGS)/6_eco.log

$(LAYOUT)/7_final.odb: flow/final.tcl $(BACKEND_COMMON) $(LAYOUT)/$(FINAL_INPUT).odb
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/7_final.log

$(LAYOUT)/final.gds: scripts/merge_gds.py $(LAYOUT)/7_final.odb
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT)/7_final.def \
		$(addprefix --lef ,$(LAYOUT_LEF)) $(addprefix --gds ,$(CELL_GDS)) \
		--map $(PLATFORM_DIR)/sg13g2.map --top cheddar_mac --out $@ 2>&1 | tee $(LOGS)/7_final_gds.log

$(LAYOUT)/7_final.png: scripts/routed_picture.tcl $(LAYOUT)/7_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/routed_picture.tcl 2>&1 | tee $(LOGS)/7_final_picture.log

# Views for the chip
HANDOFF := build/handoff
CORNERS := slow typical fast

handoff: $(addprefix $(HANDOFF)/cheddar_mac,.gds .lef .v _pg.v .sdc) \
	$(foreach corner,$(CORNERS),$(HANDOFF)/cheddar_mac_$(corner).lib $(HANDOFF)/cheddar_mac_$(corner).spef)

# The chip gets the extraction that sign-off times, so OpenRCX extracts here
$(LAYOUT)/7_final_rcx.spef: scripts/extract_routed.tcl $(LAYOUT)/7_final.odb
	CHECK_DEF=$(LAYOUT)/7_final.def CHECK_SPEF=$@.tmp $(OPENROAD) -exit -no_init scripts/extract_routed.tcl \
		2>&1 | tee $(LOGS)/7_final_rcx.log
	mv $@.tmp $@

$(HANDOFF)/cheddar_mac.lef: flow/abstract.tcl $(BACKEND_COMMON) $(LAYOUT)/7_final.odb $(LAYOUT)/7_final_rcx.spef
	mkdir -p $(HANDOFF)
	$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(LOGS)/handoff_abstract.log

$(HANDOFF)/cheddar_mac_%.spef: $(HANDOFF)/cheddar_mac.lef ;

# Each corner's view comes from a session of its own
$(HANDOFF)/cheddar_mac_%.lib: flow/timing_model.tcl $(HANDOFF)/cheddar_mac_%.spef
	CORNER=$* $(PNR_RUN) flow/timing_model.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

# A filled release names its filled GDS here
HANDOFF_GDS ?= $(LAYOUT)/final.gds

$(HANDOFF)/cheddar_mac.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cheddar_mac.v $(HANDOFF)/cheddar_mac_pg.v: $(HANDOFF)/cheddar_mac%: $(LAYOUT)/7_final% $(LAYOUT)/7_final.odb
	mkdir -p $(HANDOFF)
	cp $< $@

# The constraints name the slow library in every set_driving_cell, which a
# session at another corner has not loaded, so the name is left out and the
# cell comes from the corner's own library.
$(HANDOFF)/cheddar_mac.sdc: $(LAYOUT)/7_final.sdc $(LAYOUT)/7_final.odb
	mkdir -p $(HANDOFF)
	sed -e '/^set_driving_cell /s/ -library [^ ]*//' $< > $@

-include scripts/handoff.mk
-include flow/eco.mk
-include flow/fill.mk
-include scripts/fill_checks.mk
-include scripts/eco_bench.mk
-include scripts/bench_2_1.mk
-include scripts/bench_2_2.mk
-include flow/release_2_0.mk
-include flow/release_2_1.mk
-include flow/release_2_2.mk
-include scripts/proofs_2_1.mk
-include scripts/proofs_2_2.mk

check-floorplan: $(LAYOUT)/3_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on settings that break the targets, and for the
# reasons planted in them.
check-floorplan-broken: $(LAYOUT)/3_place.odb
	FLOW_SETTINGS=tests/cases/broken_layout_settings.tcl $(PNR_RUN) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_broken.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  signal layers in the settings" $(LOGS)/check_floorplan_broken.log
	grep -q "^FAIL  every pin on its side" $(LOGS)/check_floorplan_broken.log
	grep -q "^FAIL  eight chains in the settings" $(LOGS)/check_floorplan_broken.log

clean:
	rm -rf build/layout build/synth build/tech build/handoff

# Landing checks
SIGNOFF_CONFIG := signoff/cheddar_mac.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-eco-function ci-eco-function-1.2 ci-eco-function-1.3 ci-eco-function-1.4 ci-flow ci-equiv ci-early ci-early-1.3
.PHONY: ci-proofs ci-function-2.0 ci-early-2.0 ci-function-2.1 ci-early-2.1 ci-function-2.2 ci-early-2.2

ci: ci-function ci-eco-function ci-eco-function-1.2 ci-eco-function-1.3 ci-eco-function-1.4 ci-flow ci-equiv ci-early ci-early-1.3 \
	ci-proofs ci-function-2.0 ci-early-2.0 ci-function-2.1 ci-early-2.1 check-2.1-repairs \
	ci-function-2.2 ci-early-2.2 check-2.2-repairs

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function -j $(THREADS)

# Each ECO's configuration on its patched copy of the RTL and bench
ci-eco-function: $(ECO_SOURCE_1.1)/design.json
	signoff run $(ECO_CONFIG_1.1) --only $(CI_CHECKS) --out build/signoff/ci_eco_function -j $(THREADS)

ci-eco-function-1.2: $(ECO_SOURCE_1.2)/design.json
	signoff run $(ECO_CONFIG_1.2) --only $(CI_CHECKS) --out build/signoff/ci_eco_1_2_function -j $(THREADS)

ci-eco-function-1.3: $(ECO_SOURCE_1.3)/design.json
	signoff run $(ECO_CONFIG_1.3) --only $(CI_CHECKS) --out build/signoff/ci_eco_1_3_function -j $(THREADS)

ci-eco-function-1.4: $(ECO_SOURCE_1.4)/design.json
	signoff run $(ECO_CONFIG_1.4) --only $(CI_CHECKS) --out build/signoff/ci_eco_1_4_function -j $(THREADS)

# Release 2.0's RTL is release 1.4's, so its bench runs at the 125 MHz
# periods and its coverage and mutants are release 1.4's
ci-function-2.0: $(R20_SOURCE)/design.json
	signoff run $(R20_CONFIG) --only lock,design,bench --out build/signoff/ci_2_0_function -j $(THREADS)

# Release 2.1's RTL is new, so its coverage and mutants are its own
ci-function-2.1: $(R21_SOURCE)/design.json
	signoff run $(R21_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_2_1_function -j $(THREADS)

ci-early-2.1: place-2.1
	signoff run $(R21_CONFIG) --early $(R21_ROOT)/build/layout/3_place.def --out build/signoff/ci_early_2_1 -j $(THREADS)

# Release 2.2's RTL is new as well
ci-function-2.2: $(R22_SOURCE)/design.json
	signoff run $(R22_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_2_2_function -j $(THREADS)

ci-early-2.2: place-2.2
	signoff run $(R22_CONFIG) --early $(R22_ROOT)/build/layout/3_place.def --out build/signoff/ci_early_2_2 -j $(THREADS)

# Release 2.0's flow through placement, with its spares, pins and repair,
# and the constraints of its three modes on that placement
ci-early-2.0: place-2.0
	signoff run $(R20_CONFIG) --early $(R20_ROOT)/build/layout/3_place.def --out build/signoff/ci_early_2_0 -j $(THREADS)

ci-flow: place check-floorplan check-floorplan-broken

ci-equiv: ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT)/3_place.v EQUIV_DIR=build/equiv_place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/3_place.def --out build/signoff/ci_early -j $(THREADS)

# Release 1.3's constraints, the capture mode's among them, on the same placement
ci-early-1.3: ci-flow $(ECO_SOURCE_1.3)/design.json
	signoff run $(ECO_CONFIG_1.3) --early $(LAYOUT)/3_place.def --out build/signoff/ci_early_1_3 -j $(THREADS)

ci-proofs: prove-release-drain prove-release-drain-broken prove-scoreboard-offset prove-scoreboard-offset-broken \
	prove-tx-held prove-tx-held-broken prove-rx-answer prove-rx-answer-broken show-release-slot show-release-slot-broken \
	prove-scoreboard-pending-2.1 prove-scoreboard-pending-2.1-broken \
	show-scoreboard-pending-2.2 show-scoreboard-pending-2.2-broken prove-tx-retry-2.2 prove-tx-retry-2.2-broken
