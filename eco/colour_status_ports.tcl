# Ports of the refused colour's status on the metal revision's nets, for eco/metal_eco.tcl

# The colour check's verdict is the metal revision's own net, which its repeaters carry from the
# comparison at the east end towards the error flag.
set colour_invalid [$block findNet metal_colour_invalid]
if {$colour_invalid eq "NULL"} {
  error "eco: no net metal_colour_invalid, the metal revision's colour check"
}
set sources [dict create \
  colour_invalid $colour_invalid \
  rst_paint_sync_n [pin_net [find_instance u_paint_reset.u_timed_bypass] X] \
  rst_both_n [pin_net [find_instance {u_config_sync.rst_both_n$*}] Q] \
  status_request [pin_net [find_instance {u_config_sync.status_request$*}] Q] \
  status_acknowledge_seen [pin_net [find_instance {u_config_sync.u_status_acknowledge_sync.data_out$*}] Q] \
  rst_ring_sync_n [pin_net [find_instance u_ring_reset.u_timed_bypass] X] \
  status_request_seen [pin_net [find_instance {u_config_sync.u_status_request_sync.data_out$*}] Q] \
  status_acknowledge [pin_net [find_instance {u_config_sync.status_acknowledge$*}] Q] \
  ring_both_clear [pin_net [find_instance {u_config_sync.ring_both_clear$*}] Q]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set sources "apply_state\[$bit\]" [pin_net [find_instance "u_config_sync.apply_state\\\[$bit\\\]\$*"] Q]
}

# Message fields of the ring input, bits 47 to 32
for {set bit 0} {$bit < 16} {incr bit} {
  set port [$block findBTerm "ring_in_data\[[expr {$bit + 32}]\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: no net on port ring_in_data\[[expr {$bit + 32}]\]"
  }
  dict set sources "message\[$bit\]" [$port getNet]
}

# The response's bit 6 enters the ring node's output register through the new logic
set response_register [find_instance {u_ring_node.ring_out_data\[6\]$*}]
dict set sources read_data [pin_net $response_register D]
set sinks [dict create read_data_status [list $response_register D]]
set through_port read_data
set through_sink read_data_status
