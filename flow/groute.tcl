# Global routing of the clocked layout, to judge the channels and the middle band

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Layer capacity
# Metal2 and Metal3 give up part of their tracks to pin access, as detailed routing will need.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
global_route -verbose -allow_congestion -congestion_report_file $reports/5_grt_congestion.rpt

# Reports at the slow and fast corners on the global routes
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/5_grt_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/5_grt_hold.rpt
report_worst_slack -max -digits 3 > $reports/5_grt_summary.rpt
report_tns -max -digits 3 >> $reports/5_grt_summary.rpt
report_worst_slack -min -digits 3 >> $reports/5_grt_summary.rpt
report_tns -min -digits 3 >> $reports/5_grt_summary.rpt

save_stage 5_grt
