# Has the routed base take on the final revision's netlist, sourced by eco/eco_route.tcl
# The router's own command keeps the cells and wires that still serve, matching registers, banks
# and ports by name, and gives new cells a place near their pins, which legalization follows.
set changed [update_netlist $::env(ECO_NETLIST)]
puts "eco: update_netlist changed $changed nets"
