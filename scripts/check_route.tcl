# Checks of the routed layout for continuous integration
#
# Runs in the router's Tcl on the final database with both modes' constraints. Prints one line
# 'PASS key: ...' or 'FAIL key: ...' for each check, and exits 2 if a check can't run. The caller
# counts the timer's warnings on constraints that name nothing, and decides which failures are
# pending.

proc verdict {key failed text} {
  puts "[expr {$failed ? "FAIL" : "PASS"}] $key: $text"
}

if {[catch {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  source [file join [file dirname [info script]] .. flow modes.tcl]
  read_modes
  extract_corners check_route
} message]} {
  puts "FAIL check_route: $message"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unconstrained endpoints in either mode
# The timer lists every endpoint without a clocked arrival. Input ports among them are unread
# inputs, which the structure check judges. The first stages of the synchronizers that sample the
# other domain's reset port have no clocked arrival either, since the reset ports are asynchronous
# and carry no input delay, yet set_max_delay from those ports bounds them. An endpoint counts as
# constrained when such a bound gives it a required time, and is printed as bounded.
set unconstrained {}
foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
  set_mode $mode
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listing [sta::redirect_string_end]
  set listed 0
  set expected 0
  foreach line [split $listing "\n"] {
    if {[regexp {^Warning: There are ([0-9]+) unconstrained endpoints\.$} $line -> expected] || $line eq ""} continue
    if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      puts $line
      continue
    }
    if {![regexp {^  (\S+)$} $line -> name]} {
      puts "FAIL check_route: unread line of the timer: $line"
      exit 2
    }
    incr listed
    if {[llength [get_ports -quiet $name]]} {
      puts "unread input $name in $mode"
      continue
    }
    set paths [find_timing_paths -to [get_pins $name] -path_delay max -scenes $scenes -sort_by_slack]
    if {[llength $paths]} {
      puts [format "bounded %s in %s: required %.3f ns, slack %.3f ns" $name $mode \
        [get_property [lindex $paths 0] required] [get_property [lindex $paths 0] slack]]
    } else {
      lappend unconstrained "$name ($mode)"
    }
  }
  if {$listed != $expected} {
    puts "FAIL check_route: the timer counted $expected unconstrained endpoints in $mode and listed $listed"
    exit 2
  }
}
set_mode func
verdict route_unconstrained [llength $unconstrained] \
  "[llength $unconstrained] endpoints without a constraint in either mode: [lrange $unconstrained 0 4]"

# Macros inside the core, on the manufacturing grid, fixed and apart
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros [$inst getName]
  }
  foreach other $boxes {
    lassign $other name xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      lappend bad_macros "[$inst getName] over $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict route_macros [llength $bad_macros] "[llength $boxes] macros, [llength $bad_macros] off the core, the grid or fixed placement, or overlapping: [lrange $bad_macros 0 4]"

# Supply pins of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr grid_faults
    puts "grid of $net: $message"
  }
}
verdict route_supply [expr {$open_supplies + $grid_faults > 0}] "$open_supplies supply pins on no supply net, $grid_faults grids not joined"

# Signal nets with more than one pin and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "unrouted: [$net getName]"
    }
  }
}
verdict route_unrouted [expr {$unrouted > 0}] "$unrouted signal nets without wires"

# Router rules, counted afresh on the layout with its fillers
set drc_file $::env(FLOW_BUILD)/reports/check_route_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
if {![file exists $drc_file]} {
  puts "FAIL check_route: the router wrote no report of violations"
  exit 2
}
set report [open $drc_file]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
verdict route_drc [expr {$violations > 0}] "$violations violations of the router's rules"

# Setup and hold at every scene
foreach {key side} {route_setup max route_hold min} {
  set worst ""
  foreach scene {slow fast shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL check_route: no $side path in $scene"
      exit 2
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $scene]
    }
  }
  verdict $key [expr {[lindex $worst 0] < 0}] [format "worst %.3f ns in %s" {*}$worst]
}
