# Testbench runs: every run in Verilator (bench) and in the simulator (bench-sim)

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := shingle_pg_tb
BENCH_PERIOD_NS ?= 6.313
BENCH_SEED ?= 7
BENCH_THREADS ?= 4
BENCH_RUNS ?= workload misses folds reduction formats resets_paint resets_ring resets_both cdc_sweep apply \
  axi_errors random_start

BENCH_RTL ?= rtl/shingle_pg_pkg.sv $(filter-out rtl/shingle_pg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(shell cat tb/bench.f)
BENCH_DEFINES = +define+FUNCTIONAL

-include tools/bench_sim.mk

export BENCH_RUNS BENCH_SEED BENCH_PERIOD_NS

.PHONY: bench bench-build bench-sim

$(BENCH_DIR)/files.f: $(BENCH_RTL) tb/bench.f tb/bench.mk
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_SOURCES) > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  -Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/verilator.log; exit 1)

bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

bench: bench-build
	tb/run_bench.sh $(BENCH_DIR)/runs $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# The simulator compiles and runs in one step; its command comes from the tool settings
bench-sim: $(BENCH_DIR)/files.f
	tb/run_bench.sh $(BENCH_DIR)/sim-runs $(BENCH_SIM_CMD) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
	  $(BENCH_SIM_SEED) $(BENCH_SEED)
