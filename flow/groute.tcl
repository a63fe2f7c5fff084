# Global routing of the clocked layout, with antenna repair on the global routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_modes

# Layer capacity
# Metal2 and Metal3 give up part of their tracks to pin access, as detailed routing will need.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global routes
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
global_route -verbose -congestion_report_file $reports/5_grt_congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental

# Slew and load keep a tenth of their limits in hand for the estimate's own error.
repair_design -slew_margin 10 -cap_margin 10

# The estimates take the sign-off's corner factors, and still read setup 0.36 ns below the
# extraction of the same run's routed layout (run 022). The repair on the extracted wires after
# detailed routing meets what is left, so setup here aims at -0.3 ns.
repair_timing -setup -setup_margin -0.3

# The global routes price the clock tree and the short paths into the banks differently from the
# placement's estimate, which took up to 0.07 ns of hold slack at the banks' data inputs in run 010,
# so hold is repaired again to the same 0.1 ns.
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 0.1]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion.rpt

# Antennas
# Diodes go on every wire whose antenna ratio is over 70% of the limit, so that detailed
# routing, which changes the wires a little, keeps within it.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement
check_antennas -report_file $reports/5_grt_antennas.rpt

# Reports of both modes on the global routes
estimate_parasitics -global_routing
report_modes 5_grt

save_stage 5_grt
