# Final revision on the base layout: the routed base takes on the new netlist, new cells are
# legalized around the locked base cells, and the changed nets are routed and repaired

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow modes.tcl]
read_modes
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Cells of the base
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# New netlist
global_route -start_incremental
source $::env(ECO_UPDATE)
read_modes

set added {}
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    incr kept
  } else {
    lappend added $inst
  }
}
set removed [expr {[dict size $base] - $kept}]
puts "eco: [llength $added] cells added, $removed removed, $kept kept"

# New cells into the free rows
# With every base cell locked, legalization left 1,288 new cells without a site within reach
# (run 024), since the lane bands are full. The base cells are therefore free to shift by a few
# sites to make room, while the clock trunk, taps and early buffers stay where they are.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Clocks of the new registers and gates
# The netlist update hangs new registers on the nearest leaf of their clock and new clock gates on
# any net of the paint clock. As in the base tree, each new gate moves to an early buffer of its
# quarter with a free load (a new one on the branch if none has), and a local tree is built behind
# it. Leaves that now drive more than eight sinks, the library's fanout limit, get a tree below.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set quarter [expr {double([$core xMax] - [$core xMin]) / $dbu / 4}]
set middle_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc quarter_of {inst} {
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
  return [list [expr {max(0, min(3, int(($x - $::core_left) / $::quarter)))}] $x]
}

set early_nets {{} {} {} {}}
set branches {}
foreach inst [$block getInsts] {
  if {[string match clk_early* [$inst getName]]} {
    set index [lindex [quarter_of $inst] 0]
    lset early_nets $index [concat [lindex $early_nets $index] [list [[$inst findITerm X] getNet]]]
  } elseif {[regexp {^clk_branch_(west|east)} [$inst getName] -> side]} {
    dict set branches $side $inst
  }
}
if {[dict size $branches] != 2} {
  error "eco: the clock trunk's west and east branches are not both found"
}

set tree_nets {}
set new_early {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [dict exists $base [$inst getName]]} continue
  lassign [quarter_of $inst] index x
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  set target ""
  foreach net [lindex $early_nets $index] {
    if {[load_count $net] < 8 && ($target eq "" || [load_count $net] < [load_count $target])} {
      set target $net
    }
  }
  if {$target ne ""} {
    $clock_pin connect $target
  } else {
    set branch [dict get $branches [expr {$index < 2 ? "west" : "east"}]]
    $clock_pin connect [[$branch findITerm X] getNet]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list $x $middle_y] -buffer_name clk_early -net_name clk_early]
    lappend new_early $buffer
    set net [get_nets -of_objects [get_pins [get_name $buffer]/X]]
    lset early_nets $index [concat [lindex $early_nets $index] [list [sta::sta_to_db_net $net]]]
  }
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
if {[llength $new_early]} {
  set_dont_touch $new_early
}

foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 8 && [lsearch -exact $tree_nets [$net getName]] < 0} {
    lappend tree_nets [$net getName]
  }
}
puts "eco: [llength $new_early] new early buffers, trees behind [llength $tree_nets] nets"
if {[llength $tree_nets]} {
  clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 {*}$::env(CTS_ARGS)
}
read_modes
detailed_placement

global_connect
check_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair on the extracted wires, as in the base flow's routing
set setup_margin 0.06
set hold_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
  extract_corners 6_route
  set setup [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
  set hold [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco repair round $round: setup $setup ns, hold $hold ns, $limits slew and load misses"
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
