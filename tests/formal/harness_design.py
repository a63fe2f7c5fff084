# Design of a proof harness, run by Yosys: yosys -y tests/formal/harness_design.py
# HARNESS_TOP names the harness, HARNESS_FILES lists the sources, HARNESS_LANES the lane count,
# HARNESS_DEFINES (optional) the macros to define, HARNESS_CELLS the Liberty files read as black
# boxes, HARNESS_CLOCK_GATE the clock gate and its pins as for the mutant miter, and HARNESS_OUT
# the RTLIL file to write.

import os

from pyosys import libyosys as ys

from clock_gates import gates_as_enables

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


top = os.environ["HARNESS_TOP"]
defines = "".join(f" -D {name}" for name in os.environ.get("HARNESS_DEFINES", "").split())

for library in os.environ["HARNESS_CELLS"].split():
    run(f"read_liberty -lib {library}")
run(f"read_slang --top {top} -G LANES={os.environ['HARNESS_LANES']}{defines} {os.environ['HARNESS_FILES']}")
run(f"hierarchy -top {top}")
run("proc")
run("flatten")
run("memory")
gates_as_enables(design.top_module(), top, os.environ["HARNESS_CLOCK_GATE"].split())
run("check -assert")
run(f"write_rtlil {os.environ['HARNESS_OUT']}")
