# Repair on the extracted routes, sourced by flow/route.tcl after detailed routing
#
# The router's own command extracts the routed wires, repairs slew, load and setup, routes the
# touched nets again and undoes a round that makes things worse. The sign-off's slow corner reads
# wires 11 to 13% above this extraction, so slew and load keep 15% of their limits in hand. Its
# setup slack read 0.29 to 0.35 ns below this extraction on paths with small drivers on long
# wires (runs 018 and 019), so setup aims at 0.4 ns as on the global routes.

repair_routed_timing -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
  -design_args {-slew_margin 15 -cap_margin 15} -setup_margin 0.4
