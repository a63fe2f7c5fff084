# Simulator command of the testbench runs (bench-sim), included by the tool settings
BENCH_SIM_CMD ?= poppy sim
BENCH_SIM_SEED ?= --seed
