# Insertion delay of a clock at every sink, the banks' clock pins included, at one corner
#
# Runs in the router's Tcl on a routed database. The environment gives CHECK_DB, CHECK_LIBS (the
# corner's Liberty files), CHECK_SDC, CHECK_SPEF (the corner's parasitics), CHECK_CLOCK, CHECK_CORNER
# and LATENCY_LIMIT in ns. Exit 1 if a sink is over the limit, 2 if the check can't run.

proc fail_to_run {message} {
  puts "FAIL clock_latency: $message"
  exit 2
}

if {[catch {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail_to_run $message
}
set clock $::env(CHECK_CLOCK)
set corner $::env(CHECK_CORNER)
set limit $::env(LATENCY_LIMIT)

# Sinks of the clock, registers and banks alike
set banks 0
set worst ""
set worst_latency 0.0
set over 0
set pins [all_registers -clock $clock -clock_pins]
if {![llength $pins]} {
  fail_to_run "no sink of $clock"
}
foreach pin $pins {
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || $latency eq "INF"} {
    fail_to_run "no arrival at [get_full_name $pin]"
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    incr banks
  }
  if {$latency > $worst_latency} {
    set worst_latency $latency
    set worst [get_full_name $pin]
  }
  if {$latency > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "over %s %.3f ns" [get_full_name $pin] $latency]
    }
  }
}
if {$banks == 0} {
  fail_to_run "no bank clock pin among the sinks of $clock"
}

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s clock_latency %s %s: %d sinks (%d banks), latest %.3f ns at %s, limit %.3f ns, %d over" \
  $verdict $clock $corner [llength $pins] $banks $worst_latency $worst $limit $over]
exit [expr {$over ? 1 : 0}]
