# Reads a netlist and one SDC file, and exits 1 if the SDC stops with an error
#
# The environment gives SLOW_LIB, SRAM_SLOW_LIB, SDC_NETLIST, SDC_FILE and FLOW_TOP.

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_verilog $::env(SDC_NETLIST)
link_design $::env(FLOW_TOP)
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "sdc: $message"
  exit 1
}
puts "sdc: read"
