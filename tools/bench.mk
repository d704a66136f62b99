# Testbench runs in the simulator

SIM ?= poppy
BENCH_OUT := build/bench
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Run names as in the bench list of design.json (+test=errors gives errors)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := 8.7

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

# Each run compiles and runs at once. Only BENCH PASS as the last line
# passes, because a run that stops early need not raise $error.
$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	mkdir -p $(BENCH_OUT)
	$(SIM) sim --threads 1 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps --top cheddar_mac_tb \
		-f rtl/files.f -f tb/bench.f $(BENCH_MODELS) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_OUT)/$*.log 2>&1
	tail -n 1 $(BENCH_OUT)/$*.log | grep -qx 'BENCH PASS'
	@echo "bench $*: BENCH PASS"

# $(call bench_run,FOLDER,RUN,LOG) runs the bench whose rtl/, tb/ and
# model/ lie in FOLDER, with the log in FOLDER/LOG
bench_run = cd $(1) && $(SIM) sim --threads 1 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps --top cheddar_mac_tb \
	-f rtl/files.f -f tb/bench.f $(BENCH_MODELS) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1
