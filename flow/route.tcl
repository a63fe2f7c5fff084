# Detailed routing on the global routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_modes

# The router also cures the antenna violations that the diodes of the global route left.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $reports/6_route_antennas.rpt

save_stage 6_route
