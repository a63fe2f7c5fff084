# Clock arrival at the port registers against the mean of all registers of their clock, at one corner
#
# Runs in the router's Tcl on a routed database. The environment gives CHECK_DB, CHECK_LIBS,
# CHECK_SDC, CHECK_SPEF (the corner's parasitics), CHECK_CORNER and SKEW_LIMIT in ns. A port
# register is one that a port reaches or that reaches a port through logic alone. Arrivals are
# midway between early and late, and the mean leaves out the banks and the clock gates. Exit 1 if
# a register is further from the mean than the limit, 2 if the check can't run.

proc fail_to_run {message} {
  puts "FAIL port_skew: $message"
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
set corner $::env(CHECK_CORNER)
set limit $::env(SKEW_LIMIT)

# OpenSTA's walks, which the router names get_fanout and get_fanin
foreach {name other} {all_fanout get_fanout all_fanin get_fanin} {
  if {[info commands $name] eq ""} {
    interp alias {} $name {} $other
  }
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
    fail_to_run "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_bank {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Register clock pins of the cells that ports reach, and of those that reach ports
set port_cells {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_name $port }] {^(clk|ring_clk|rst_n|ring_rst_n)$}]
foreach name $inputs {
  foreach pin [all_fanout -from [get_ports $name] -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] $name
  }
}
foreach port [all_outputs] {
  foreach pin [all_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] [get_name $port]
  }
}

set over 0
set checked 0
foreach clock {clk ring_clk} {
  set times {}
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_bank $cell]} continue
    dict set times [get_full_name $cell] [arrival $pin]
  }
  if {![dict size $times]} {
    fail_to_run "no register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

  set worst 0.0
  set worst_name ""
  set count 0
  dict for {cell port} $port_cells {
    if {![dict exists $times $cell]} continue
    incr count
    set gap [expr {[dict get $times $cell] - $mean}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_name "$cell ($port)"
    }
    if {abs($gap) > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "over %s (%s) %+.3f ns from the mean" $cell $port $gap]
      }
    }
  }
  if {$count == 0} {
    fail_to_run "no port register on $clock"
  }
  incr checked $count
  puts [format "%s %s: %d port registers, mean arrival %.3f ns, furthest %+.3f ns at %s" \
    $clock $corner $count $mean $worst $worst_name]
}

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s port_skew %s: %d port registers, limit %.3f ns, %d over" $verdict $corner $checked $limit $over]
exit [expr {$over ? 1 : 0}]
