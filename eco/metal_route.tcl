# Route of a metal change's nets, with the other nets' wires held
# The router moves wires of other nets to make way, and their wire type or dont_touch does not
# stop it, so this session reads the patched DEF and makes the other nets special, with their
# wires as special wires, which the router keeps exactly. Only plain nets within ECO_FREE um of a
# changed pin stay free, since held wires over a spare's pins can leave it no way in. Every net
# with wire on Metal5 or above, and every clock net, is held wherever it runs. The DEF that this
# session writes is read only for the nets listed in rerouted_nets.txt.

set work $::env(ECO_WORK)
set frozen_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

set kind [dict create]
set file [open $work/changed_nets.txt]
while {[gets $file line] >= 0} {
  dict set kind {*}[split $line " "]
}
close $file

# Trimmed nets
# A net that lost pins but keeps its wire above Metal4 loses its wire segments below Metal5 that
# lie wholly within the windows around its lost pins, Via4 aside, before the route joins its new
# pins. The segments are taken out of the DEF's text.
set windows_of [dict create]
set file [open $work/trim_windows.txt]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  dict lappend windows_of [lindex $words 0] [lrange $words 1 4]
}
close $file

proc segment_inside {segment windows} {
  if {![regexp {^(?:\+ ROUTED|NEW) (Metal[1-4])\M(.*)$} $segment -> layer rest]} {
    return 0
  }
  if {[regexp {\m(Via4|TopVia[12])} $rest]} {
    return 0
  }
  set points {}
  set x ""
  set y ""
  foreach {-> px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} [regsub {RECT \([^)]*\)} $rest ""]] {
    if {$px ne "*"} {
      set x $px
    }
    if {$py ne "*"} {
      set y $py
    }
    lappend points [list $x $y]
  }
  if {![llength $points]} {
    return 0
  }
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set inside 1
    foreach point $points {
      lassign $point px py
      if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} {
        set inside 0
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

set in [open $work/patched.def]
set out [open $work/route_input.def w]
set section ""
set entry {}
set dropped 0
while {[gets $in line] >= 0} {
  regexp {^(NETS|END NETS)} $line -> section
  if {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $windows_of $name]} {
    set entry [list $line]
    while {![regexp {;\s*$} [lindex $entry end]] && [gets $in line] >= 0} {
      lappend entry $line
    }
    set kept {}
    set first 1
    foreach item $entry {
      set text [string trim [regsub {\s*;\s*$} $item ""]]
      if {[regexp {^(\+ ROUTED|NEW) } $text]} {
        if {[segment_inside $text [dict get $windows_of $name]]} {
          incr dropped
          continue
        }
        if {$first} {
          set text [regsub {^NEW } $text "+ ROUTED "]
          set first 0
        }
        lappend kept "      $text"
      } else {
        lappend kept $item
      }
    }
    lset kept end "[regsub {\s*;\s*$} [lindex $kept end] ""] ;"
    puts $out [join $kept \n]
    continue
  }
  puts $out $line
}
close $in
close $out
puts "eco: [dict size $windows_of] trimmed nets lose $dropped segments near their lost pins"

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $work/route_input.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shapes of a net's wire, each as layer or via and its box or place
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [$shape getTechVia] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Layers of a shape: a via gives its cut and top layers
set via_layers [dict create]
proc shape_layers {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list [[lindex $shape 1] getName]]
  }
  set via [lindex $shape 1]
  if {![dict exists $::via_layers $via]} {
    set layers [list [[$via getTopLayer] getName]]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        lappend layers [$layer getName]
      }
    }
    dict set ::via_layers $via $layers
  }
  return [dict get $::via_layers $via]
}

proc upper_count {shapes} {
  set count 0
  foreach shape $shapes {
    foreach layer [shape_layers $shape] {
      if {$layer in $::frozen_layers} {
        incr count
        break
      }
    }
  }
  return $count
}

# Windows around the changed nets' pins, as squares of a coarse grid
set free_reach [expr {round($::env(ECO_FREE) * $dbu)}]
set square [expr {10 * $dbu}]
set windows [dict create]
dict for {name type} $kind {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    for {set x [expr {([$box xMin] - $free_reach) / $square}]} {$x <= ([$box xMax] + $free_reach) / $square} {incr x} {
      for {set y [expr {([$box yMin] - $free_reach) / $square}]} {$y <= ([$box yMax] + $free_reach) / $square} {incr y} {
        dict set windows "$x $y" 1
      }
    }
  }
}
proc in_windows {shapes} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign [lrange $shape 2 3] x0 y0
      set x1 $x0
      set y1 $y0
    } else {
      lassign [lrange $shape 2 5] x0 y0 x1 y1
    }
    for {set x [expr {$x0 / $::square}]} {$x <= $x1 / $::square} {incr x} {
      for {set y [expr {$y0 / $::square}]} {$y <= $y1 / $::square} {incr y} {
        if {[dict exists $::windows "$x $y"]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Held and free nets
set held 0
set boxes 0
set free {}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {[dict exists $kind $name]} {
    dict set before $name $shapes
    continue
  }
  if {![llength $shapes]} continue
  if {[$net getSigType] ne "CLOCK" && ![upper_count $shapes] && [in_windows $shapes]} {
    dict set before $name $shapes
    lappend free $net
    continue
  }
  odb::dbWire_destroy [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $special {*}[lrange $shape 1 3] NONE
    } else {
      odb::dbSBox_create $special {*}[lrange $shape 1 5] NONE
    }
    incr boxes
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $boxes shapes, [llength $free] nets free within $::env(ECO_FREE) um of the changed pins"

# Via4 under the kept Metal5 wires
# A changed net that keeps its wires may run on Metal5 near its new pins, and the router would
# join a new branch there with a new Via4. Via4 is blocked under such Metal5 wire within 100 um of
# the new pins, but for holes around the net's own Via4 cuts, so that the branches join it on
# Metal4 or below.
proc subtract {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  set inside {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} continue
    lappend inside $hole
    lappend edges [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx1 > $left && $hx0 < $right} {
        lappend spans [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
    }
    set low $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_low span_high
      if {$span_low > $low} {
        lappend rects [list $left $low $right $span_low]
      }
      set low [expr {max($low, $span_high)}]
    }
    if {$low < $y1} {
      lappend rects [list $left $low $right $y1]
    }
  }
  return $rects
}
set tech [$block getTech]
set via4 [$tech findLayer Via4]
set clear [expr {round(1.0 * $dbu)}]
set window_reach [expr {round(100 * $dbu)}]
set gained [dict create]
set file [open $work/net_changes.txt]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name lost gains
  dict set gained $name [split $gains " "]
}
close $file
set blockages 0
dict for {name shapes} $before {
  if {![dict exists $kind $name] || [dict get $kind $name] eq "routed"} continue
  set windows {}
  foreach pin [dict get $gained $name] {
    set slash [string last / $pin]
    if {$slash < 0} continue
    set box [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] getBBox]
    lappend windows [list [expr {[$box xMin] - $window_reach}] [expr {[$box yMin] - $window_reach}] \
      [expr {[$box xMax] + $window_reach}] [expr {[$box yMax] + $window_reach}]]
  }
  set holes {}
  set wires {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via" && "Via4" in [shape_layers $shape]} {
      lassign [lrange $shape 2 3] x y
      lappend holes [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]
    } elseif {[lindex $shape 0] eq "rect" && [shape_layers $shape] eq "Metal5"} {
      lassign [lrange $shape 2 5] x0 y0 x1 y1
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set box [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
          lappend wires $box
        }
      }
    }
  }
  foreach wire $wires {
    foreach rect [subtract $wire $holes] {
      odb::dbObstruction_create $block $via4 {*}$rect
      incr blockages
    }
  }
}
puts "eco: $blockages Via4 blockages under the Metal5 wires of the changed nets"

# Route
# New wires keep to Metal2 to Metal4. The range of the design reaches Metal5, so that the nets
# which keep their wires there are not routed anew.
set routed {}
dict for {name type} $kind {
  lappend routed [$block findNet $name]
}
set instances [llength [$block getInsts]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_net_routing -layers Metal2-Metal4 [concat $routed $free]
global_route -critical_nets_percentage 0 -congestion_report_file $work/route_congestion.rpt
detailed_route -bridge_antennas -no_timing -output_drc $work/route_drc.rpt -verbose 1

# The route adds no cell and nothing on the frozen layers
if {[llength [$block getInsts]] != $instances} {
  error "eco: the route changed the number of cells from $instances to [llength [$block getInsts]]"
}
set upper 0
set moved 0
set file [open $work/rerouted_nets.txt w]
dict for {name shapes} $before {
  set net [$block findNet $name]
  set after [wire_shapes $net]
  set gone {}
  set new {}
  foreach shape $shapes {
    if {$shape ni $after} {
      lappend gone $shape
    }
  }
  foreach shape $after {
    if {$shape ni $shapes} {
      lappend new $shape
    }
  }
  if {![llength $gone] && ![llength $new]} continue
  set frozen [expr {[upper_count $gone] + [upper_count $new]}]
  if {$frozen} {
    puts "eco: [$net getName] changes $frozen wires or vias on the frozen layers"
    foreach {side list} [list gone $gone new $new] {
      foreach shape $list {
        if {[upper_count [list $shape]]} {
          puts "eco:   $side [shape_layers $shape] [lrange $shape 2 end]"
        }
      }
    }
    incr upper $frozen
  }
  if {[dict exists $kind $name]} {
    puts $file "$name [dict get $kind $name]"
  } else {
    puts $file "$name neighbour"
    incr moved
  }
}
close $file
puts "eco: [dict size $kind] changed nets routed, $moved neighbours moved"
if {$upper} {
  error "eco: the route changed $upper wires or vias on the frozen layers"
}

# Only the rerouted nets are read from this DEF. The held nets' special wires go,
# since DEF can't hold some of their patches as special wires.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $work/routed.def
