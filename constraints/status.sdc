# Revision shingle_pg_modulate_status: constraints beyond constraints/func.sdc and constraints/metal.sdc

# Refused colour's verdict
# colour_error takes the colour check in APPLY_START, as the error flag does, so its path from the
# colour's registers has two cycles too (make status-multicycle-proof). The register is found by
# its output net, which keeps the RTL's name in the netlist and in the metal change, where its
# instance is a spare flop. Another count stops whatever reads these constraints.
set colour_verdict [get_cells -of_objects [get_pins -of_objects [get_nets {u_config_sync.colour_error}] -filter "direction == output"]]
set colour_verdict_data [get_pins -of_objects $colour_verdict -filter "lib_pin_name == D"]
if {[llength $colour_verdict] != 1 || [llength [get_pins -of_objects $colour_verdict -filter "lib_pin_name == CLK"]] != 1
    || [llength $colour_verdict_data] != 1} {
  error "status.sdc: u_config_sync.colour_error is driven by [llength $colour_verdict] cells, planned one register"
}
set verdict_sources {}
for {set bit 1} {$bit <= 32} {incr bit} {
  lappend verdict_sources "u_config_sync.cfg\[$bit\]\$_DFFE_PP_"
}
set_multicycle_path 2 -setup -from [get_cells $verdict_sources] -to $colour_verdict_data
# The hold check stays at the launching edge.
set_multicycle_path 1 -hold -from [get_cells $verdict_sources] -to $colour_verdict_data
