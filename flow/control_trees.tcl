# Planned buffer trees of scan enable and the resets

# Liberty view of a master, cached: {kind drive_resistance input_capacitances clock_pins}, where
# kind is buffer, inverter or an empty string and the capacitances a dict by pin. Values are the
# largest over the corners' libraries.
proc control_tree_liberty {master} {
  if {[dict exists $::control_tree_masters $master]} {
    return [dict get $::control_tree_masters $master]
  }
  set kind ""
  set resistance 0.0
  set capacitances {}
  set clock_pins {}
  foreach cell [get_lib_cells -quiet $master] {
    if {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    }
  }
  foreach port [get_lib_pins -quiet $master/*] {
    set pin [get_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set capacitance [get_property $port capacitance]
      if {![dict exists $capacitances $pin] || [dict get $capacitances $pin] < $capacitance} {
        dict set capacitances $pin $capacitance
      }
      if {[get_property $port is_clock] || [get_property $port is_register_clock]} {
        lappend clock_pins $pin
      }
    } elseif {$direction eq "output"} {
      set resistance [expr {max($resistance, [get_property $port drive_resistance])}]
    }
  }
  set view [list $kind $resistance $capacitances [lsort -unique $clock_pins]]
  dict set ::control_tree_masters $master $view
  return $view
}
set ::control_tree_masters {}

# Loads of net below its buffers and inverters, as {iterm inverted distance} for each other pin,
# and the buffers and inverters on the way. The distance, in DBU, runs along the tree from the
# driver at point from.
proc control_tree_loads {net inverted distance from} {
  set drivers 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      error "build_control_tree: net [$net getName] reaches port [$bterm getName], which keeps a buffer of its own"
    }
    incr drivers
  }

  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set type [$iterm getIoType]
    if {$type eq "OUTPUT"} {
      incr drivers
      continue
    }
    if {$type ne "INPUT"} {
      error "build_control_tree: can't classify [$inst getName]/$pin ($master) on net [$net getName], a pin of type $type"
    }
    lassign [control_tree_liberty $master] kind - - clock_pins
    if {$pin in $clock_pins} {
      error "build_control_tree: [$inst getName]/$pin ($master) on net [$net getName] is a clock pin, which the clock tree owns"
    }

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {$distance + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    if {$kind eq ""} {
      lappend loads [list $iterm $inverted $length]
      continue
    }

    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [control_tree_loads [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}] $length [list $x $y]] \
          more_loads more_cells
        set loads [concat $loads $more_loads]
        set cells [concat $cells $more_cells]
      }
    }
  }

  if {$drivers != 1} {
    error "build_control_tree: net [$net getName] has $drivers drivers"
  }
  return [list $loads $cells]
}

# Splits nodes {x y ...} into the fewest clusters of at most size nodes, halving across the longer
# side of their box each time. With reach above zero, a cluster is also halved while a node lies
# farther than reach from its centroid.
proc control_tree_clusters {nodes size reach} {
  set count [expr {([llength $nodes] + $size - 1) / $size}]
  if {$count <= 1} {
    if {[llength $nodes] == 1 || $reach <= 0} {
      return [list $nodes]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap node $nodes { lindex $node 0 }]] / double([llength $nodes])}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $nodes { lindex $node 1 }]] / double([llength $nodes])}]
    set farthest [tcl::mathfunc::max {*}[lmap node $nodes { expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)} }]]
    if {$farthest <= $reach} {
      return [list $nodes]
    }
    set count 2
  }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]

  set first [expr {$count / 2}]
  set split [expr {round(double([llength $nodes]) * $first / $count)}]
  set split [expr {min($split, $first * $size)}]
  set split [expr {max($split, [llength $nodes] - ($count - $first) * $size)}]
  return [concat [control_tree_clusters [lrange $sorted 0 $split-1] $size $reach] \
    [control_tree_clusters [lrange $sorted $split end] $size $reach]]
}

# Length of the rectilinear spanning tree of points {x y}, which estimates the wire of a net
proc control_tree_wire {points} {
  set distances {}
  foreach point [lrange $points 1 end] {
    lappend distances [expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}]
  }
  set rest [lrange $points 1 end]
  set length 0
  while {[llength $rest]} {
    set best 0
    for {set i 1} {$i < [llength $rest]} {incr i} {
      if {[lindex $distances $i] < [lindex $distances $best]} {
        set best $i
      }
    }
    set length [expr {$length + [lindex $distances $best]}]
    lassign [lindex $rest $best] x y
    set rest [lreplace $rest $best $best]
    set distances [lreplace $distances $best $best]
    set i 0
    foreach point $rest {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < [lindex $distances $i]} {
        lset distances $i $distance
      }
      incr i
    }
  }
  return $length
}

# Makes cell_name at point {x y}, driving the nodes {x y capacitance input_iterm} of children, and
# returns its own node. The cell is the smallest of family whose drive resistance times its load,
# close to its output slew at the slow corner, stays within target ns.
proc control_tree_cell {cell_name x y children family wire_capacitance target} {
  set block [ord::get_db_block]
  if {[$block findInst $cell_name] ne "NULL" || [$block findNet $cell_name] ne "NULL"} {
    error "build_control_tree: $cell_name exists already"
  }
  set points [concat [list [list $x $y]] [lmap node $children { lrange $node 0 1 }]]
  set load [expr {[tcl::mathop::+ {*}[lmap node $children { lindex $node 2 }]] + $wire_capacitance * [control_tree_wire $points]}]

  set choice [lindex $family end]
  foreach cell $family {
    if {[lindex $cell 2] * $load <= $target} {
      set choice $cell
      break
    }
  }
  lassign $choice master capacitance

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
  set net [odb::dbNet_create $block ${cell_name}_net]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach node $children {
    [lindex $node 3] connect $net
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  return [list $x $y $capacitance $input]
}

# Grows one tree over the nodes {x y capacitance input_iterm} of each zone, level by level, first
# within the zones and then across them, up to a root within reach of the driver at point origin.
# The root is an inverter where invert is set. Returns the root's node and the number of cells
# made at each level.
proc control_tree_grow {zones name buffers inverters invert origin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $origin origin_x origin_y

  # Wire capacitance in pF per DBU, at the corner that gives the most
  set wire_capacitance 0.0
  foreach corner [dict keys $::corner_capacitance] {
    set wire_capacitance [expr {max($wire_capacitance, [est::wire_signal_capacitance $corner] * 1e6 / $dbu)}]
  }

  # Reach and size
  # A cell's loads lie within 600 um of it where the floorplan allows. The wire's own delay
  # (R C L^2 / 2, about 0.07 ns there) then stays small beside the cell's. Across half the strip,
  # 1,900 um, it is ten times that, and no cell size mends it. A leaf, which drives eight pins
  # close by, is sized for a slew of 0.4 ns at the slow corner and mostly takes drive 1 or 2.
  # The cells above drive long wires, which pick up more noise from their neighbours and carry
  # most of a reset's delay to its recovery check, so they are sized for 0.2 ns. No repair
  # follows the tree to mend either.
  set reach [expr {600 * $dbu}]

  set counts {}
  set level 1
  while {1} {
    set total 0
    set single 1
    dict for {zone nodes} $zones {
      incr total [llength $nodes]
      if {[llength $nodes] > 1} {
        set single 0
      }
    }
    if {$level > 1 && $total == 1} {
      break
    }
    if {$level > 1 && $single} {
      set zones [dict create across [concat {*}[dict values $zones]]]
    }

    set next {}
    dict for {zone nodes} $zones {
      if {$level > 1 && [llength $nodes] == 1} {
        dict set next $zone $nodes
        continue
      }

      # Nodes that lie farther apart than twice the reach are paired all the same, so that the
      # tree closes.
      set clusters [control_tree_clusters $nodes 8 $reach]
      if {$level > 1 && [llength $clusters] == [llength $nodes]} {
        set clusters [control_tree_clusters $nodes 2 0]
      }

      foreach cluster $clusters {
        if {$level > 1 && [llength $cluster] == 1} {
          dict lappend next $zone [lindex $cluster 0]
          continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap node $cluster { lindex $node 0 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap node $cluster { lindex $node 1 }]] / double([llength $cluster]))}]
        set root [expr {[dict size $zones] == 1 && [llength $clusters] == 1 && \
          abs($x - $origin_x) + abs($y - $origin_y) <= $reach}]
        set index [expr {[dict exists $counts $level] ? [dict get $counts $level] : 0}]
        dict lappend next $zone [control_tree_cell ${name}_L${level}_$index $x $y $cluster \
          [expr {$root && $invert ? $inverters : $buffers}] $wire_capacitance [expr {$level == 1 ? 0.4 : 0.2}]]
        dict incr counts $level
      }
    }
    set zones $next
    incr level
  }

  # Repeaters toward a driver out of reach
  set top [lindex [dict values $zones] 0 0]
  lassign $top x y
  set segments [expr {int(ceil(double(abs($x - $origin_x) + abs($y - $origin_y)) / $reach))}]
  for {set step 1} {$step < $segments} {incr step} {
    set position [list [expr {round($x + ($origin_x - $x) * $step / double($segments))}] \
      [expr {round($y + ($origin_y - $y) * $step / double($segments))}]]
    set top [control_tree_cell ${name}_L${level}_0 {*}$position [list $top] \
      [expr {$step == $segments - 1 && $invert ? $inverters : $buffers}] $wire_capacitance 0.2]
    dict incr counts $level
    incr level
  }
  return [list $top $counts]
}

# Builds a planned tree for net in place of its buffers and inverters: clusters of at most eight
# loads at their centroids, zone by zone and then across zones, up to one root within 600 um of
# the driver, which feeds it. Cells are named name_tree_L<level>_<index> and their nets the same
# with _net, name being the net's unless given. Loads that see the driver inverted get a tree of
# their own under an inverter.
# With hold 1 the tree is dont_touch, so that later repairs leave it as built.
proc build_control_tree {net_name buffer_cell {name ""} {hold 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "build_control_tree: no net $net_name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "build_control_tree: $net_name is a [string tolower [$net getSigType]] net"
  }
  if {$name eq ""} {
    set name [regsub -all {[^A-Za-z0-9_]+} $net_name _]
  }

  # Cell families, smallest drive first
  if {[lindex [control_tree_liberty $buffer_cell] 0] ne "buffer"} {
    error "build_control_tree: $buffer_cell is not a buffer of the libraries"
  }
  set smallest [lindex [control_tree_liberty $buffer_cell] 1]
  set buffers {}
  set inverters {}
  foreach cell [get_lib_cells *] {
    set master [get_name $cell]
    if {[get_property $cell dont_use]} continue
    lassign [control_tree_liberty $master] kind resistance capacitances
    set capacitance [tcl::mathfunc::max 0.0 {*}[dict values $capacitances]]
    if {$kind eq "buffer" && [regsub {_[0-9]+$} $master ""] eq [regsub {_[0-9]+$} $buffer_cell ""] && $resistance <= $smallest} {
      dict set buffers $master [list $master $capacitance $resistance]
    } elseif {$kind eq "inverter"} {
      dict set inverters $master [list $master $capacitance $resistance]
    }
  }
  set buffers [lsort -real -decreasing -index 2 [dict values $buffers]]
  set inverters [lsort -real -decreasing -index 2 [dict values $inverters]]

  # Driver
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  if {$driver eq ""} {
    error "build_control_tree: net $net_name has no driver"
  }
  set box [$driver getBBox]
  set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Loads and the tree above them
  lassign [control_tree_loads $net 0 0 $origin] loads cells
  if {![llength $loads]} {
    error "build_control_tree: net $net_name drives no loads"
  }
  foreach inst $cells {
    if {[$inst isDoNotTouch]} {
      error "build_control_tree: [$inst getName] under $net_name is dont_touch, from a tree built before or kept by another step"
    }
  }
  set polarity {}
  foreach load $loads {
    lassign $load iterm inverted
    if {[[$iterm getInst] isDoNotTouch]} {
      error "build_control_tree: load [[$iterm getInst] getName] of $net_name is dont_touch and can't be moved to a new net"
    }
    dict set polarity "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inverted
  }

  # Names of this tree must be free, or a clash would stop the build halfway
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string match ${name}_tree_L* [$object getName]] || [string match ${name}_inverted_tree_L* [$object getName]]} {
      error "build_control_tree: [$object getName] exists already, choose another name than $name"
    }
  }

  # Zones
  # Each lane spans its banks' x extent, above and below the corridor along the middle of the
  # strip (the lane fences of the placement). The west and east ends and the corridor are zones
  # of their own, and a load between two lanes goes to the nearer.
  if {![info exists ::corridor_height]} {
    error "build_control_tree: corridor_height is not set, the placement script sets it with the lane fences"
  }
  set lane_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
      set box [$inst getBBox]
      if {[dict exists $lane_spans $lane]} {
        lassign [dict get $lane_spans $lane] left right
        dict set lane_spans $lane [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
      } else {
        dict set lane_spans $lane [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {![dict size $lane_spans]} {
    error "build_control_tree: no lane banks in the block"
  }
  set west [tcl::mathfunc::min {*}[lmap span [dict values $lane_spans] { lindex $span 0 }]]
  set east [tcl::mathfunc::max {*}[lmap span [dict values $lane_spans] { lindex $span 1 }]]
  set core [$block getCoreArea]
  set corridor_bottom [expr {([$core yMin] + [$core yMax] - round($::corridor_height * $dbu)) / 2}]
  set corridor_top [expr {$corridor_bottom + round($::corridor_height * $dbu)}]

  set zones {}
  foreach load $loads {
    lassign $load iterm inverted
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $west} {
      set zone west
    } elseif {$x > $east} {
      set zone east
    } elseif {$y >= $corridor_bottom && $y <= $corridor_top} {
      set zone corridor
    } else {
      set nearest ""
      dict for {lane span} $lane_spans {
        lassign $span left right
        set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $lane
          set best $distance
        }
      }
      set zone "lane$nearest [expr {$y > $corridor_top ? "north" : "south"}]"
    }
    set capacitances [lindex [control_tree_liberty [[$inst getMaster] getName]] 2]
    set pin [[$iterm getMTerm] getName]
    set capacitance [expr {[dict exists $capacitances $pin] ? [dict get $capacitances $pin] : 0.0}]
    dict lappend zones [list $inverted $zone] [list $x $y $capacitance $iterm]
  }

  # The old tree goes
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach old $nets {
    odb::dbNet_destroy $old
  }

  # New trees, one for each polarity
  set roots {}
  set levels {}
  foreach {inverted suffix} {0 tree 1 inverted_tree} {
    set part {}
    dict for {key nodes} $zones {
      if {[lindex $key 0] == $inverted} {
        dict set part [lindex $key 1] $nodes
      }
    }
    if {![dict size $part]} continue
    lassign [control_tree_grow $part ${name}_$suffix $buffers $inverters $inverted $origin] root counts
    [lindex $root 3] connect $net
    lappend roots [[lindex $root 3] getInst]
    lappend levels "$suffix [join [lmap {level count} $counts { string cat L $level " " $count }] {, }]"
  }

  # Every load must see the driver as it did before, through the new trees alone.
  lassign [control_tree_loads $net 0 0 $origin] loads cells
  if {[llength $loads] != [dict size $polarity]} {
    error "build_control_tree: $net_name reaches [llength $loads] loads after the rebuild, [dict size $polarity] before"
  }
  foreach load $loads {
    lassign $load iterm inverted
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $polarity $key] || [dict get $polarity $key] != $inverted} {
      error "build_control_tree: $key sees $net_name [expr {$inverted ? "inverted" : "true"}] after the rebuild"
    }
  }

  # Repair must leave the trees as they are. Cells and nets take the flag only now, since a
  # flagged cell or net can't be connected. The driver's own net stays free, so that repair can
  # size the driver or buffer its wire to the root.
  foreach inst [expr {$hold ? $cells : {}}] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  detailed_placement

  set longest 0
  foreach root $roots {
    set box [$root getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [lindex [control_tree_loads [$iterm getNet] 0 0 $center] 0] {
          set longest [expr {max($longest, [lindex $load 2])}]
        }
      }
    }
  }
  puts [format "control tree: %s, %d loads, %s, longest root to load %.0f um along the tree" \
    $net_name [llength $loads] [join $levels "; "] [expr {double($longest) / $dbu}]]
  return [llength $loads]
}

# Nets of the asynchronous resets: those that reach the flops' reset pins from a cell other than a
# tie cell, through buffers and inverters. Returns a dict of net name and tree name.
proc reset_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    set driver ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [lindex [control_tree_liberty [[$driver getMaster] getName]] 0] eq ""} break
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      dict set nets [$net getName] [regsub -all {[^A-Za-z0-9]+} [$driver getName] _]
    }
  }
  return $nets
}
