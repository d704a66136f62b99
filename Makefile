# Cheddar-MAC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk
-include flow/synth.mk
-include model/model.mk

export THREADS
OPENROAD ?= openroad

LAYOUT := build/layout
LOGS := $(LAYOUT)/logs
NETLIST := build/synth/cheddar_mac.v
TECH_SETUP := build/tech/tech.tcl
FUNC_SDC := constraints/cheddar_mac_func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(TECH_SETUP)

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-broken clean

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

$(LAYOUT)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC) $(LAYOUT)/2_pdn.odb
	mkdir -p $(LOGS)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(LAYOUT)/3_place.png: scripts/layout_picture.tcl $(LAYOUT)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl 2>&1 | tee $(LOGS)/3_place_picture.log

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
	rm -rf build/layout build/synth build/tech
