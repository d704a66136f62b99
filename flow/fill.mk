# Metal fill of a release's GDS by the kit's own generator

# flow/fill.py runs the stage on a release's routed DEF, its netlist and its
# unfilled GDS, with the stage's own settings unless FILL_OPTIONS_x gives
# others. The fill goes into a copy of the GDS alone, the database keeps none.
FILL_RELEASES := 1.2 $(if $(ECO_DIR_1.3),1.3) $(if $(ECO_DIR_1.4),1.4)

FILL_DIR_1.2     := build/fill_1_2
FILL_DEF_1.2     := $(ECO_DIR_1.2)/layout/8_eco.def
FILL_NETLIST_1.2 := $(ECO_DIR_1.2)/layout/8_eco.v
FILL_GDS_1.2     := $(ECO_DIR_1.2)/layout/final.gds

FILL_DIR_1.3     := $(ECO_DIR_1.3)/fill
FILL_DEF_1.3     := $(ECO_DIR_1.3)/layout/8_eco.def
FILL_NETLIST_1.3 := $(ECO_DIR_1.3)/layout/8_eco.v
FILL_GDS_1.3     := $(ECO_DIR_1.3)/layout/final.gds

FILL_DIR_1.4     := $(ECO_DIR_1.4)/fill
FILL_DEF_1.4     := $(ECO_DIR_1.4)/layout/8_eco.def
FILL_NETLIST_1.4 := $(ECO_DIR_1.4)/layout/8_eco.v
FILL_GDS_1.4     := $(ECO_DIR_1.4)/layout/final.gds

# Release 1.4 changes metal alone, so the generator fills Metal1 to Metal5
# only, and the device and top-metal fill stay release 1.3's. Fill keeps
# clear of release 1.3's critical nets and of those of this release whose
# pins or wires the change touched.
FILL_INPUTS_1.4  := $(FILL_DIR_1.3)/final.gds $(FILL_DIR_1.3)/critical/nets.txt $(FILL_DEF_1.3)
FILL_OPTIONS_1.4 := --layers "Metal1 Metal2 Metal3 Metal4 Metal5" \
	--reuse $(FILL_DIR_1.3)/final.gds --reuse-layers "Activ GatPoly TopMetal1 TopMetal2" \
	--critical-kept $(FILL_DIR_1.3)/critical/nets.txt --critical-before $(FILL_DEF_1.3)

# The critical nets are timed in func at the slow corner
FILL_CRITICAL_SDC     ?= constraints/cheddar_mac_func.sdc
FILL_CRITICAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
FILL_THREADS          ?= 4

FILL_STEPS := flow/fill.py flow/fill_prepare.py flow/fill_passes.py flow/fill_distances.rb flow/fill_merge.py \
	flow/fill_critical_nets.tcl flow/fill_changed_nets.py scripts/extract_routed.tcl scripts/fill_density.py
FILL_VIEWS := $(addprefix --lef ,$(LAYOUT_LEF)) --map $(PLATFORM_DIR)/sg13g2.map --tech $(TECH_DIR)/tech.tcl \
	$(addprefix --liberty ,$(FILL_CRITICAL_LIBERTY))

# The kit's generator as the chip runs it
FILL_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_RUN  := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) klayout -n sg13g2 -zz -r $(FILL_KIT)/tech/scripts/filler.py
FILL_TIME := /usr/bin/time -f "%e s, %M kB at most"

# The rules of one release: $(1) is the release
define fill_release
.PHONY: fill-$(1) check-fill-topmetal2-$(1) check-fill-chip-$(1) check-fill-chip-broken-$(1)

fill-$(1): $(addprefix $(FILL_DIR_$(1))/,final.gds fill_metal.txt density.txt)

$(addprefix $(FILL_DIR_$(1))/,final.gds fill_metal.txt density.txt critical/nets.txt) &: $(FILL_STEPS) \
		$(FILL_DEF_$(1)) $(FILL_NETLIST_$(1)) $(FILL_GDS_$(1)) $(TECH_DIR)/tech.tcl \
		$(or $(FILL_CRITICAL_SDC_$(1)),$(FILL_CRITICAL_SDC)) $(FILL_INPUTS_$(1))
	OPENROAD="$(OPENROAD)" $(PYTHON_EXE) flow/fill.py --def $(FILL_DEF_$(1)) --netlist $(FILL_NETLIST_$(1)) \
		--gds $(FILL_GDS_$(1)) --out $(FILL_DIR_$(1)) $(FILL_VIEWS) --threads $(FILL_THREADS) \
		--critical-sdc $(or $(FILL_CRITICAL_SDC_$(1)),$(FILL_CRITICAL_SDC)) $(FILL_OPTIONS_$(1))

# The chip's run of the generator must leave the block alone, given the
# markers of the integration notes, and must fill it without them. Its Activ
# and GatPoly step is left out, since on the whole block it runs for hours.
check-fill-chip-$(1): scripts/fill_chip.py $(FILL_DIR_$(1))/final.gds
	mkdir -p $(FILL_DIR_$(1))/chip
	$(PYTHON_EXE) scripts/fill_chip.py --top cheddar_mac build --gds $(FILL_DIR_$(1))/final.gds --markers \
		--out $(FILL_DIR_$(1))/chip/marked.gds
	cd $(FILL_DIR_$(1))/chip && $(FILL_TIME) -o marked.time $(FILL_RUN) -rd output_file=marked_filled.gds \
		-rd no_activ marked.gds > marked.log 2>&1
	$(PYTHON_EXE) scripts/fill_chip.py --top cheddar_mac count --gds $(FILL_DIR_$(1))/chip/marked_filled.gds \
		| tee $(FILL_DIR_$(1))/chip/marked.txt

check-fill-chip-broken-$(1): scripts/fill_chip.py $(FILL_DIR_$(1))/final.gds
	mkdir -p $(FILL_DIR_$(1))/chip
	$(PYTHON_EXE) scripts/fill_chip.py --top cheddar_mac build --gds $(FILL_DIR_$(1))/final.gds \
		--out $(FILL_DIR_$(1))/chip/unmarked.gds
	cd $(FILL_DIR_$(1))/chip && $(FILL_TIME) -o unmarked.time $(FILL_RUN) -rd output_file=unmarked_filled.gds \
		-rd no_activ unmarked.gds > unmarked.log 2>&1
	$(PYTHON_EXE) scripts/fill_chip.py --top cheddar_mac count --gds $(FILL_DIR_$(1))/chip/unmarked_filled.gds \
		> $(FILL_DIR_$(1))/chip/unmarked.txt; test $$$$? -eq 1
	cat $(FILL_DIR_$(1))/chip/unmarked.txt
	grep -q "^FILL CHIP FAIL: the chip's fill put" $(FILL_DIR_$(1))/chip/unmarked.txt

check-fill-topmetal2-$(1): scripts/check_topmetal2.py $(FILL_DIR_$(1))/final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FILL_DIR_$(1))/final.gds $(FILL_DIR_$(1))/topmetal2.txt \
		2>&1 | tee $(FILL_DIR_$(1))/topmetal2.log
endef

$(foreach release,$(FILL_RELEASES),$(eval $(call fill_release,$(release))))
