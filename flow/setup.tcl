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

# Wires of each corner
# The sign-off times its slow corner with 12% more capacitance than the kit's extraction rules
# give, and its fast corner with 12% less (the C_UNIT of its parasitics files). Estimates and
# extractions here take the same factors, so that every stage times what the sign-off will.
set ::corner_capacitance {slow 1.12 fast 0.88}

proc set_corner_rc {scene factor} {
  set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
  set wires 0
  while {[gets $platform line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -corner $scene -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
      incr wires
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer r]} {
      set_layer_rc -corner $scene -via $layer -resistance $r
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      set_wire_rc -corner $scene $kind -resistance $r -capacitance [expr {$c * $factor}]
      incr wires
    }
  }
  close $platform
  if {$wires < 7} {
    error "set_corner_rc: $wires wire values in the platform's setRC.tcl, expected the 5 layers and 2 kinds"
  }
}

foreach {scene factor} $::corner_capacitance {
  set_corner_rc $scene $factor
}

set_dont_use $::env(DONT_USE_CELLS)

# Setting of a stage from the environment, or its default where the make call leaves it unset
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Saves the stage as a database for the next one and as DEF for other tools
proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}
