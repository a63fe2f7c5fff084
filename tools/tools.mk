# Tool executables and their options, included by the top Makefile

THREADS ?= 4

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_THREADS ?= $(THREADS)
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Line of the synthesis log with cells, registers, area and the estimated slack
SYNTH_SUMMARY = grep -h "FLOW-040"

# Floorplan, placement and routing
PNR_EXE ?= laypnr
PNR_THREADS ?= $(THREADS)
PNR_CMD = $(PNR_EXE) -threads $(PNR_THREADS) -no_init -no_splash -exit

# Detailed routing takes most of the layout's time, so it gets more threads of its own
ROUTE_THREADS ?= 8
PNR_ROUTE_CMD = $(PNR_EXE) -threads $(ROUTE_THREADS) -no_init -no_splash -exit

# Options of the layout steps beyond OpenROAD's
# Nets of ports under case analysis (scan enable, test mode) are buffered like the others.
REPAIR_DESIGN_ARGS ?= -case_ports
# The tree builder spends skew on timing unless bounded. Port registers must stay within 300 ps
# of the mean arrival.
CTS_ARGS ?= -max_skew 0.25

# The final revision's netlist taken on by the base's routed database, in the router's own command
ECO_UPDATE ?= tools/eco_update.tcl

export SYNTH_THREADS REPAIR_DESIGN_ARGS CTS_ARGS
