# Detailed routing on the global routes, then repair on the extracted wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_modes

# The router also cures the antenna violations that the diodes of the global route left.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair on the extracted wires
# Each round extracts the routes with the sign-off's corner factors, repairs slew, load, setup and
# hold, and routes the changed nets again. On run 021's layout this timing read setup 52 ps more
# optimistic than the sign-off's and hold at the fast corner 18 ps more pessimistic, so setup
# aims at 0.06 ns and hold at 0.05 ns, unless ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN set other
# aims. Slew and load keep a tenth of their limits for the extraction's own error.
set setup_margin [flow_setting ROUTE_SETUP_MARGIN 0.06]
set hold_margin [flow_setting ROUTE_HOLD_MARGIN 0.05]
for {set round 1} {$round <= 2} {incr round} {
  extract_corners 6_route
  set setup [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
  set hold [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "route repair round $round: setup $setup ns, hold $hold ns, $limits slew and load misses"
  if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
    break
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
}

check_antennas -report_file $reports/6_route_antennas.rpt
save_stage 6_route
