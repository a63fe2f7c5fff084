# Simulator command of the four-state check, included by tests/xcheck/xcheck.mk
XCHECK_SIM_THREADS ?= 4
XCHECK_SIM_CMD ?= poppy sim --threads $(XCHECK_SIM_THREADS)
