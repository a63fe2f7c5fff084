# Checks of the metal change on the spliced database, which then becomes the stage's routed
# database: the router's rules, opens, antennas, placement, and the timing of the new paths on
# extracted wires.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow modes.tcl]
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

set changed {}
set file [open $work/changed_nets.txt]
while {[gets $file line] >= 0} {
  lappend changed [$block findNet [lindex [split $line " "] 0]]
}
close $file
set spares {}
set file [open $work/spares_used.txt]
while {[gets $file name] >= 0} {
  lappend spares [$block findInst $name]
}
close $file

# Layout
check_placement
detailed_route -check_only -output_drc $reports/6_route_drc.rpt
set file [open $reports/6_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set opens [check_wiring]
set antennas [check_antennas -report_file $reports/6_route_antennas.rpt]
puts "eco: $violations router rule violations, $opens wiring faults, $antennas antenna violations"

# Wire of each changed net
set total 0
foreach net $changed {
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  set total [expr {$total + $length}]
  puts [format "eco: net %s, %d pins, %.1f um of wire" [$net getName] [llength [$net getITerms]] [expr {double($length) / $dbu}]]
}
puts [format "eco: %d nets changed, %.1f um of wire in all" [llength $changed] [expr {double($total) / $dbu}]]

# Timing on extracted wires
# Setup at the slow corner and hold at the fast one, of the paths through the new cells and of
# the whole design, in both modes.
extract_corners 6_route
set outputs [get_pins -of_objects [get_cells [lmap inst $spares {$inst getName}]] -filter "direction == output"]
proc worst {side scene through} {
  set options [list -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $through]} {
    lappend options -through $through
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set setup_misses 0
set hold_misses 0
foreach {scene side name} {slow max setup fast min hold shift_slow max setup shift_fast min hold} {
  set new [worst $side $scene $outputs]
  set all [worst $side $scene {}]
  puts "eco: $name at $scene: new paths [expr {$new eq "" ? "none" : "$new ns"}], whole design $all ns"
  if {($new ne "" && $new < 0) || $all < 0} {
    incr ${name}_misses
  }
}
report_checks -through $outputs -scenes slow -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $reports/6_route_new_setup.rpt
report_checks -through $outputs -scenes fast -path_delay min -format full_clock_expanded -digits 3 > $reports/6_route_new_hold.rpt
report_checks -scenes {slow shift_slow} -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 \
  > $reports/6_route_setup_ends.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $limits slew, load and fanout misses"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_limits.rpt

# Verdicts
# The router's rules, opens and antennas always stop the stage. A timing or limit miss stops it
# unless the pending list names its key, as the flow's own route check does.
proc pending {key} {
  if {![info exists ::env(ECO_PENDING)] || ![file exists $::env(ECO_PENDING)]} {
    return 0
  }
  set file [open $::env(ECO_PENDING)]
  set text [read $file]
  close $file
  return [regexp -line "^[string map {. \\.} $key](\\s|\$)" $text]
}
set fatal [expr {$violations || $opens || $antennas}]
set prefix [expr {[info exists ::env(ECO_KEY)] ? $::env(ECO_KEY) : "metal_eco"}]
foreach {key failed} [list ${prefix}_setup $setup_misses ${prefix}_hold $hold_misses ${prefix}_limits $limits] {
  if {!$failed} {
    puts "eco: PASS $key"
  } elseif {[pending $key]} {
    puts "eco: PENDING $key: listed in $::env(ECO_PENDING)"
  } else {
    puts "eco: FAIL $key"
    set fatal 1
  }
}
if {$fatal} {
  error "eco: the metal change fails its checks"
}
save_stage 6_route
