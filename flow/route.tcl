# Detailed routing on the global routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_modes

# The router also cures the antenna violations that the diodes of the global route left.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair on the extracted routes
# The global routes price some long nets at about half their routed load (137 fF against 250 fF on
# a net of the ring node in run 017), so the repairs before routing miss their slew. The router's
# repair on extracted wires is a hook of the tool settings.
if {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) ne ""} {
  source $::env(ROUTE_REPAIR)
}
check_antennas -report_file $reports/6_route_antennas.rpt

save_stage 6_route
