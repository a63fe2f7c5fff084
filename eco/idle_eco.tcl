# Revision 1.1 on the base layout: the routed base takes on the IDLE fix's netlist, and only the
# new cells, the nets that changed and the paths behind them are placed, routed and repaired

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow modes.tcl]
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_filler {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# Base layout
set base [dict create]
set fillers {}
set held_before {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst isDoNotTouch]} {
    lappend held_before $inst
  }
}
set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}

# Fillers make room for the new cells, and those that still fit come back at the end
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    odb::dbInst_destroy $inst
  }
}

# New netlist
global_route -start_incremental
source $::env(ECO_UPDATE)
read_modes

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lappend added $inst
  }
}
set removed [expr {[dict size $base] - ([llength [$block getInsts]] - [llength $added])}]
puts "eco: [llength $added] cells added, $removed removed"
foreach inst $added {
  puts "eco: added [$inst getName] ([[$inst getMaster] getName])"
}

# New cells into free sites
# Every base cell is locked, so legalization moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock driver and gate behind a clock pin, following the tree's buffers and inverters up
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
      return [list gate [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# New registers on the nearest leaf of their own clock
# A leaf drives at most eight sinks, the library's fanout limit, so a full leaf is passed over.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    lappend leaves [list $inst [$out getNet] [clock_source [[$inst findITerm A] getNet]]]
  }
}
set new_flops {}
foreach inst $added {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  lappend new_flops $inst
  set source [clock_source [$clock_pin getNet]]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver net leaf_source
    if {$leaf_source ne $source || [sink_count $net] >= 8} continue
    if {$best eq "" || [distance $driver $inst] < [distance [lindex $best 0] $inst]} {
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of [join $source] with a free load for [$inst getName]"
  }
  lassign $best driver net
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "eco: clock of %s from %s, %.1f um away, now %d sinks" [$inst getName] [$driver getName] \
    [expr {double([distance $driver $inst]) / $dbu}] [sink_count $net]]
}

# New loads on buffered nets
# The netlist update joins a new pin to the net it found for its signal, which may be a repair
# buffer's net already at the fanout limit. Such a pin moves to the nearest net of the same
# buffer tree that has a free load.
proc buffer_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc buffer_tree {root} {
  set tree {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $tree
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] eq "CLK" || [sink_count $net] <= 8} continue
    set best ""
    foreach candidate [buffer_tree [buffer_root $net]] {
      set driver [net_driver $candidate]
      if {$driver eq "" || [sink_count $candidate] >= 8} continue
      if {$best eq "" || [distance $driver $inst] < [distance [net_driver $best] $inst]} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "eco: no net of the tree of [$net getName] has a free load for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "eco: %s/%s from %s to %s, %.1f um away, now %d loads" [$inst getName] [[$iterm getMTerm] getName] \
      [$net getName] [$best getName] [expr {double([distance [net_driver $best] $inst]) / $dbu}] [sink_count $best]]
  }
}

# New flops into the nearest chain
# The ECO netlist put each new flop after a base flop of a similar name. It leaves that place and
# goes in behind the nearest base flop of its clock, ahead of that flop's successor, so that any
# hold cells between the two stay with the base flop. Only the shortest chains of the clock take
# a new flop, so that the longest chain, which sets the shift cycles of every test pattern, keeps
# its length.
proc chain_successors {net} {
  set successors {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend successors $iterm
    }
  }
  return $successors
}

# Scan input reached from a net through buffers, delay cells and pairs of inverters
proc next_scan_pin {net} {
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    if {!$inverted} {
      set successors [chain_successors $net]
      if {[llength $successors]} {
        return [lindex $successors 0]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|clkbuf)} $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return ""
}

foreach flop $new_flops {
  set out [[$flop findITerm Q] getNet]
  set successors [chain_successors $out]
  if {[llength $successors] != 1 || [llength [$out getBTerms]]} {
    error "eco: [$flop getName] is not inside a chain"
  }
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect [[$flop findITerm SCD] getNet]
  [$flop findITerm SCD] disconnect
}

set chain_of [dict create]
set lengths [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set pin [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {$pin ne ""} {
    dict set chain_of [[$pin getInst] getName] $chain
    incr length
    set pin [next_scan_pin [[[$pin getInst] findITerm Q] getNet]]
  }
  dict set lengths $chain $length
}

foreach flop $new_flops {
  set out [[$flop findITerm Q] getNet]
  set source [clock_source [[$flop findITerm CLK] getNet]]
  set candidates {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $chain_of [$inst getName]] || [clock_source [[$inst findITerm CLK] getNet]] ne $source} continue
    if {[next_scan_pin [[$inst findITerm Q] getNet]] eq ""} continue
    lappend candidates $inst
  }
  set shortest [tcl::mathfunc::min {*}[lmap inst $candidates {dict get $lengths [dict get $chain_of [$inst getName]]}]]
  set nearest ""
  foreach inst $candidates {
    if {[dict get $lengths [dict get $chain_of [$inst getName]]] != $shortest} continue
    if {$nearest eq "" || [distance $inst $flop] < [distance $nearest $flop]} {
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "eco: no chain flop of [join $source] for [$flop getName]"
  }
  set chain [dict get $chain_of [$nearest getName]]
  set next [next_scan_pin [[$nearest findITerm Q] getNet]]
  set link [$next getNet]
  $next disconnect
  $next connect $out
  [$flop findITerm SCD] connect $link
  dict set chain_of [$flop getName] $chain
  dict incr lengths $chain
  puts [format "eco: %s into chain %d after %s, %.1f um away, ahead of %s; the chain now holds %d flops" \
    [$flop getName] $chain [$nearest getName] [expr {double([distance $nearest $flop]) / $dbu}] \
    [[$next getInst] getName] [dict get $lengths $chain]]
}

# Nets whose pins changed lose their wires and are routed again
proc changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

set changed [changed_nets]
set wired 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "eco: [llength $changed] nets changed, $wired of them had wires"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

# Repair on the extracted wires, on the paths through the change alone
# Every cell and net off the changed nets is held, so repair can size, buffer and pad only the
# new cells and the drivers and loads of the changed nets.
proc hold_untouched {changed} {
  set free [dict create]
  foreach net $changed {
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set touched [dict create]
  foreach net $changed {
    dict set touched [$net getName] 1
  }
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  return [list $held $held_nets]
}

set setup_margin 0.06
set hold_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
  extract_corners 6_route
  set setup [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
  set hold [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco repair round $round: setup $setup ns, hold $hold ns, $limits slew, load and fanout misses"
  if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0} {
    break
  }

  lassign [hold_untouched [changed_nets]] held held_nets
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set routed [dict create]
  foreach net $changed {
    dict set routed [$net getName] 1
  }
  set changed [changed_nets]
  foreach net $changed {
    if {[$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
}

# Base fillers back wherever no new cell stands, and new ones in what is left
set rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set gone {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
      }
    }
  }
  if {!$free} {
    lappend gone $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "eco: $restored base fillers kept, [llength $gone] gave way: [join $gone]"

# What the ECO changed of the base
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} continue
  lassign [dict get $base $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {![is_filler $inst] && ![dict exists $base [$inst getName]]} {
    incr cells
  }
}
puts "eco: $cells cells added in all, [llength $moved] base cells moved, [llength $resized] resized, [llength [changed_nets]] nets changed"
foreach name [concat $moved $resized] {
  puts "eco: base cell $name moved or resized"
}

check_placement
check_antennas -report_file $reports/6_route_antennas.rpt
save_stage 6_route
