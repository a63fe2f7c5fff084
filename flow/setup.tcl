# Libraries, design and constraints of every stage

# Corners
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_FAST_LIB)

# Signals stay on Metal2 to Metal5 above the cells' Metal1, TopMetal1 carries the grid and TopMetal2
# is the chip's
proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Design, from the netlist or from the previous stage
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
  set_signal_layers
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_TOP)
}

read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Saves the stage as a database for the next one and as DEF for other tools
proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}
