# Worst setup endpoints of a stage's database at the slow corner, with their cells, cell and wire
# delay and the clock arrival at both ends, as TSV for scripts/path_classes.py
#
# Runs in the router's Tcl with the flow's setup. The environment gives FLOW_INPUT (a stage's
# database), PATHS_OUT, PATHS_COUNT (endpoints, worst first) and PYTHON. The wires are estimated from the
# placement, or from the global routes once the database has them. Exit 1 if it can't run.

if {[catch {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  source [file join [file dirname [info script]] .. flow modes.tcl]
  set stage [file rootname [file tail $::env(FLOW_INPUT)]]
  if {[regexp {^[1-3]_} $stage]} {
    estimate_parasitics -placement
  } else {
    read_modes
    estimate_parasitics [expr {[regexp {^4_} $stage] ? "-placement" : "-global_routing"}]
  }
} message]} {
  puts stderr "path_classes: $message"
  exit 1
}

# Clock arrivals at both ends of the worst path into an endpoint, from the timer's expanded report:
# the time at the launching clock pin, and at the capturing one less the capturing edge
proc clock_arrivals {end_pin} {
  sta::with_output_to_variable report {
    report_checks -to $end_pin -path_delay max -scenes slow -format full_clock_expanded -digits 3
  }
  set launch 0.0
  set capture 0.0
  set edges {}
  set section 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+clock \S+ \(rise edge\)} $line -> delay time]} {
      incr section
      lappend edges $time
    } elseif {[regexp {^\s*\S+\s+(\S+)\s+[\^v] (\S+)/(CLK|A_CLK|GATE_CLK|CK) \(} $line -> time pin]} {
      if {$section == 1} {
        set launch [expr {$time - [lindex $edges 0]}]
      } elseif {$section == 2} {
        set capture [expr {$time - [lindex $edges 1]}]
      }
    }
  }
  if {$section != 2 && $section != 0} {
    error "path_classes: unparsed report for [get_full_name $end_pin]"
  }
  list $launch $capture
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts stderr "path_classes: no setup path at the slow corner"
  exit 1
}

# Every endpoint with its cells and delays
set rows {}
foreach path $paths {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $path endpoint]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  if {![get_property $start_pin is_port]} {
    incr cells
  }
  lappend rows [list [format %.3f [get_property $path slack]] [get_full_name $start_pin] [get_full_name $end_pin] $cells \
    $cell_delay $wire_delay $end_pin [get_property [lindex $points 0] arrival] [get_property $start_pin is_port]]
}

# Classes by the project's classifier, and the clocks of the worst endpoint of each, with the
# path groups' endpoints in one order of slack
set rows [lsort -real -index 0 $rows]
set listing [file rootname $::env(PATHS_OUT)].ends
set file [open $listing w]
foreach row $rows {
  puts $file [join [lrange $row 1 2] "\t"]
}
close $file
set classes [split [string trim [exec $::env(PYTHON) [file join [file dirname [info script]] path_classes.py] --classify $listing]] "\n"]
if {[llength $classes] != [llength $rows]} {
  error "path_classes: [llength $classes] classes for [llength $rows] endpoints"
}
set seen {}
set out [open $::env(PATHS_OUT) w]
puts $out [join {slack start end cells cell_delay wire_delay launch_clock capture_clock} "\t"]
# The launching register's own delay counts among the cells once its clock is known.
foreach row $rows group $classes {
  lassign $row slack start end cells cell_delay wire_delay end_pin start_arrival start_is_port
  set clocks {- -}
  if {[lsearch -exact $seen $group] < 0} {
    lappend seen $group
    set clocks [clock_arrivals $end_pin]
    if {!$start_is_port} {
      set cell_delay [expr {$cell_delay + $start_arrival - [lindex $clocks 0]}]
    }
    set clocks [lmap value $clocks { format %.3f $value }]
  }
  puts $out [join [concat $slack $start $end $cells [format %.3f $cell_delay] [format %.3f $wire_delay] $clocks] "\t"]
}
close $out
puts "path_classes: [llength $paths] endpoints into $::env(PATHS_OUT)"
