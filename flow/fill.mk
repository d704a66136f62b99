# Metal fill of a release's GDS by the kit's own generator

# The generator runs from the installed kit, on inputs that this stage
# prepares: the block's GDS with a seal-ring frame on EdgeSeal around the die,
# and nofill markers (x/23) over the keep-outs. The fill goes into a copy of
# the GDS alone, the database keeps none.
FILL_RELEASES := 1.2 $(if $(ECO_DIR_1.3),1.3) $(if $(ECO_DIR_1.4),1.4)

FILL_DIR_1.2 := build/fill_1_2
FILL_DEF_1.2 := $(ECO_DIR_1.2)/layout/8_eco.def
FILL_GDS_1.2 := $(ECO_DIR_1.2)/layout/final.gds
FILL_NETLIST_1.2 := $(ECO_DIR_1.2)/layout/8_eco.v

FILL_DIR_1.3 := $(ECO_DIR_1.3)/fill
FILL_DEF_1.3 := $(ECO_DIR_1.3)/layout/8_eco.def
FILL_GDS_1.3 := $(ECO_DIR_1.3)/layout/final.gds
FILL_NETLIST_1.3 := $(ECO_DIR_1.3)/layout/8_eco.v

FILL_DIR_1.4 := $(ECO_DIR_1.4)/fill
FILL_DEF_1.4 := $(ECO_DIR_1.4)/layout/8_eco.def
FILL_GDS_1.4 := $(ECO_DIR_1.4)/layout/final.gds
FILL_NETLIST_1.4 := $(ECO_DIR_1.4)/layout/8_eco.v

# Release 1.4 changes metal alone, so the generator fills Metal1 to Metal5
# only, and the device and top-metal fill stay release 1.3's. The nets that
# fill keeps clear of are release 1.3's, and those of this release's list
# whose pins or wires the change touched, so that fill changes only near
# changed wires.
FILL_STAGE_LAYERS_1.4   := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_REUSE_1.4          := $(ECO_DIR_1.3)/fill/final.gds
FILL_REUSE_LAYERS_1.4   := Activ GatPoly TopMetal1 TopMetal2
FILL_CRITICAL_KEPT_1.4  := $(ECO_DIR_1.3)/fill/critical/nets.txt
FILL_CRITICAL_BEFORE_1.4 := $(ECO_DIR_1.3)/layout/8_eco.def

# Settings, for every release unless one sets its own
FILL_STAGE_LAYERS   ?= Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_EDGE           ?= 3.05
FILL_CLOCK_KEEPOUT  ?= 2.0
FILL_TOP_PASSES     ?= 5
FILL_MACRO_LAYERS   ?= Metal1 Metal2 Metal3 Metal4
FILL_MACRO_PIN_BAND ?= 10.0
FILL_DEVICE_MARGIN  ?= 1.5
FILL_THREADS        ?= 4

# Fill-to-fill distances of the Metal step, Metal1 to Metal5, as typed into
# the generator's dialog (flow/fill_distances.rb); empty: its batch mode's own
# 1.5 and 2.0 um, which leave this block under the density minima. 0.45 um
# keeps a little over the rules' 0.42 um.
FILL_METAL_DISTANCES ?= 0.45 0.45 0.45 0.45 0.45

# Wires of the setup paths under FILL_CRITICAL_SLACK (ns, slow corner, func,
# on the unfilled extraction) keep FILL_CRITICAL_KEEPOUT (um) of fill-free
# room on their layer and the layers above and below; empty: none
FILL_CRITICAL_SLACK   ?= 2.0
FILL_CRITICAL_KEEPOUT ?= 2.0
FILL_CRITICAL_SDC     ?= constraints/cheddar_mac_func.sdc
FILL_CRITICAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

FILL_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_GENERATOR := $(FILL_KIT)/tech/scripts/filler.py
FILL_LEF       := $(LAYOUT_LEF)
FILL_MAP       := $(PLATFORM_DIR)/sg13g2.map
FILL_TIME      := /usr/bin/time -f "%e s, %M kB at most"
FILL_RUN       := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) klayout -n sg13g2 -zz -r $(FILL_GENERATOR)
FILL_DISTANCES_RUN := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILL_KIT) klayout -n sg13g2 -zz \
	-r $(abspath flow/fill_distances.rb) -rd generator=$(FILL_GENERATOR)
fill_empty :=
fill_space := $(fill_empty) $(fill_empty)
fill_comma := ,

# The generator's steps that the layers need, and the switches that skip the others
fill_setting = $(or $(FILL_$(1)_$(2)),$(FILL_$(1)))
fill_device  = $(filter Activ GatPoly,$(call fill_setting,STAGE_LAYERS,$(1)))
fill_metal   = $(filter Metal%,$(call fill_setting,STAGE_LAYERS,$(1)))
fill_top     = $(filter TopMetal%,$(call fill_setting,STAGE_LAYERS,$(1)))

# The rules of one release: $(1) is the release
define fill_release
.PHONY: fill-$(1) check-fill-topmetal2-$(1) \
	check-fill-chip-$(1) check-fill-chip-broken-$(1)

fill-$(1): $(FILL_DIR_$(1))/final.gds $(FILL_DIR_$(1))/fill_metal.txt $(FILL_DIR_$(1))/density.txt

# The setup paths with least slack, on the project's extraction of the
# unfilled layout (equal to sign-off's), and the nets that fill keeps clear of
$(FILL_DIR_$(1))/critical/rcx_slow.spef: scripts/extract_routed.tcl $(FILL_DEF_$(1)) $(TECH_DIR)/tech.tcl
	rm -rf $(FILL_DIR_$(1))/critical
	mkdir -p $(FILL_DIR_$(1))/critical
	CHECK_DEF=$(FILL_DEF_$(1)) CHECK_SPEF=$(FILL_DIR_$(1))/critical/rcx.spef CHECK_TECH=$(TECH_DIR)/tech.tcl \
		$(OPENROAD) -exit -no_init -threads 1 scripts/extract_routed.tcl > $(FILL_DIR_$(1))/critical/rcx.log 2>&1 \
		|| { tail -n 5 $(FILL_DIR_$(1))/critical/rcx.log; false; }

$(FILL_DIR_$(1))/critical/nets.txt: flow/fill_critical_nets.tcl $(FILL_DIR_$(1))/critical/rcx_slow.spef \
		$(FILL_NETLIST_$(1)) $(FILL_CRITICAL_SDC) $(FILL_CRITICAL_KEPT_$(1)) \
		$(if $(FILL_CRITICAL_KEPT_$(1)),flow/fill_changed_nets.py $(FILL_CRITICAL_BEFORE_$(1)))
	CRITICAL_LIBERTY="$(FILL_CRITICAL_LIBERTY)" CRITICAL_NETLIST=$(FILL_NETLIST_$(1)) \
		CRITICAL_SPEF=$(FILL_DIR_$(1))/critical/rcx_slow.spef CRITICAL_SDC=$(FILL_CRITICAL_SDC) \
		CRITICAL_SLACK=$(call fill_setting,CRITICAL_SLACK,$(1)) CRITICAL_NETS=$$@.tmp \
		$(OPENROAD) -exit -no_init -threads 1 flow/fill_critical_nets.tcl > $(FILL_DIR_$(1))/critical/nets.log 2>&1 \
		|| { tail -n 5 $(FILL_DIR_$(1))/critical/nets.log; false; }
	tail -n 1 $(FILL_DIR_$(1))/critical/nets.log
	$(if $(FILL_CRITICAL_KEPT_$(1)),python3 flow/fill_changed_nets.py --before $(FILL_CRITICAL_BEFORE_$(1)) \
		--after $(FILL_DEF_$(1)) --nets $$@.tmp > $$@.changed && \
		grep -hv '^#' $(FILL_CRITICAL_KEPT_$(1)) >> $$@.changed && mv $$@.changed $$@.tmp && head -n 1 $$@.tmp)
	mv $$@.tmp $$@

FILL_CRITICAL_$(1) := $(if $(call fill_setting,CRITICAL_SLACK,$(1)),$(FILL_DIR_$(1))/critical/nets.txt)

# Inputs of the generator
$(FILL_DIR_$(1))/work/metal_in.gds: flow/fill_prepare.py $(FILL_DEF_$(1)) $(FILL_GDS_$(1)) $$(FILL_CRITICAL_$(1))
	rm -rf $(FILL_DIR_$(1))/work
	mkdir -p $(FILL_DIR_$(1))/work
	$(FILL_TIME) -o $(FILL_DIR_$(1))/work/prepare.time $(PYTHON_EXE) flow/fill_prepare.py \
		--def $(FILL_DEF_$(1)) --gds $(FILL_GDS_$(1)) $(addprefix --lef ,$(FILL_LEF)) --map $(FILL_MAP) \
		--top cheddar_mac --edge $(call fill_setting,EDGE,$(1)) \
		--clock-keepout $(call fill_setting,CLOCK_KEEPOUT,$(1)) \
		--macro-layers "$(call fill_setting,MACRO_LAYERS,$(1))" \
		--macro-pin-band $(call fill_setting,MACRO_PIN_BAND,$(1)) \
		--device-margin $(call fill_setting,DEVICE_MARGIN,$(1)) \
		$$(if $$(FILL_CRITICAL_$(1)),--critical-nets $$(FILL_CRITICAL_$(1)) \
			--critical-keepout $(call fill_setting,CRITICAL_KEEPOUT,$(1))) \
		--metal-out $(FILL_DIR_$(1))/work/metal_in.gds --activ-out $(FILL_DIR_$(1))/work/activ_in.gds \
		2>&1 | tee $(FILL_DIR_$(1))/work/prepare.log

$(FILL_DIR_$(1))/work/activ_in.gds: $(FILL_DIR_$(1))/work/metal_in.gds ;

# The generator's steps, which make -j runs side by side
$(FILL_DIR_$(1))/work/activ_out.gds: $(FILL_DIR_$(1))/work/activ_in.gds
	cd $(FILL_DIR_$(1))/work && $(FILL_TIME) -o activ.time $(FILL_RUN) -rd output_file=activ_out.gds \
		-rd no_metal -rd no_topmetal activ_in.gds > activ.log 2>&1

$(FILL_DIR_$(1))/work/metal_out.gds: $(FILL_DIR_$(1))/work/metal_in.gds flow/fill_distances.rb
	cd $(FILL_DIR_$(1))/work && $(FILL_TIME) -o metal.time \
		$(if $(call fill_setting,METAL_DISTANCES,$(1)),$(FILL_DISTANCES_RUN) \
			-rd distances=$(subst $(fill_space),$(fill_comma),$(strip $(call fill_setting,METAL_DISTANCES,$(1)))),$(FILL_RUN)) \
		-rd output_file=metal_out.gds -rd no_activ -rd no_topmetal metal_in.gds > metal.log 2>&1 \
		|| { tail -n 5 metal.log; false; }

# The top metals' 5 x 10 um squares on a 8.05 x 13.05 um grid fit between
# the supply straps only where the grid happens to fall into a gap, so the
# step runs in passes on copies shifted by a fraction of that grid.
$(FILL_DIR_$(1))/work/top_out.gds: flow/fill_passes.py $(FILL_DIR_$(1))/work/metal_in.gds
	$(FILL_TIME) -o $(FILL_DIR_$(1))/work/top.time $(PYTHON_EXE) flow/fill_passes.py \
		--input $(FILL_DIR_$(1))/work/metal_in.gds --run "$(FILL_RUN) -rd no_activ -rd no_metal -rd" \
		--passes $(call fill_setting,TOP_PASSES,$(1)) --pitch 8.05 13.05 --work $(FILL_DIR_$(1))/work \
		--out $$@ > $(FILL_DIR_$(1))/work/top.log 2>&1 || { tail -n 5 $(FILL_DIR_$(1))/work/top.log; false; }

FILL_OUTPUTS_$(1) := $(if $(call fill_device,$(1)),$(FILL_DIR_$(1))/work/activ_out.gds) \
	$(if $(call fill_metal,$(1)),$(FILL_DIR_$(1))/work/metal_out.gds) \
	$(if $(call fill_top,$(1)),$(FILL_DIR_$(1))/work/top_out.gds)

# The fill in a copy of the GDS, and the log of the whole stage
$(FILL_DIR_$(1))/final.gds: flow/fill_merge.py $(FILL_GDS_$(1)) $$(FILL_OUTPUTS_$(1)) $(FILL_REUSE_$(1))
	$(FILL_TIME) -o $(FILL_DIR_$(1))/work/merge.time $(PYTHON_EXE) flow/fill_merge.py \
		--gds $(FILL_GDS_$(1)) --top cheddar_mac $$(addprefix --fill ,$$(FILL_OUTPUTS_$(1))) \
		--layers "$(call fill_setting,STAGE_LAYERS,$(1))" --edge $(call fill_setting,EDGE,$(1)) \
		$(if $(FILL_REUSE_$(1)),--reuse $(FILL_REUSE_$(1)) --reuse-layers "$(FILL_REUSE_LAYERS_$(1))") \
		--out $$@ --list $(FILL_DIR_$(1))/fill_metal.txt 2>&1 | tee $(FILL_DIR_$(1))/work/merge.log
	cd $(FILL_DIR_$(1))/work && for step in prepare activ metal top merge; do \
		test -f $$$$step.log || continue; echo "== $$$$step"; cat $$$$step.log $$$$step.time; done > ../fill.log

$(FILL_DIR_$(1))/fill_metal.txt: $(FILL_DIR_$(1))/final.gds ;

$(FILL_DIR_$(1))/density.txt: scripts/fill_density.py $(FILL_DIR_$(1))/final.gds
	$(PYTHON_EXE) scripts/fill_density.py --before $(FILL_GDS_$(1)) --after $(FILL_DIR_$(1))/final.gds \
		--top cheddar_mac --threads $(FILL_THREADS) --out $$@.tmp
	mv $$@.tmp $$@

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
