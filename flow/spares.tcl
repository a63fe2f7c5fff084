# Spare cells for metal changes, placed between the first placement and the timing-driven one

# Mix of a group: master and count, and the rows that the group takes
set spare_mix {
  sg13g2_sdfrbpq_1  2
  sg13g2_inv_1      3
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_nand3_1    1
  sg13g2_nor3_1     1
  sg13g2_a21oi_1    1
  sg13g2_o21ai_1    1
  sg13g2_xnor2_1    1
  sg13g2_mux2_1     1
  sg13g2_buf_4      1
}
set spare_rows 2

# Large group beside the applied colour's registers
# The colour awaits approval, so a change of its rules is the likeliest late change. Its mix is
# that of three 8-bit comparisons with their combination, built from the small groups' types (81
# cells), with some margin. Comparators take no XNOR2 when built for area.
set spare_check_mix {
  sg13g2_inv_1      24
  sg13g2_a21oi_1    18
  sg13g2_o21ai_1    16
  sg13g2_nor2_1     18
  sg13g2_nand2_1    12
  sg13g2_nor3_1     4
  sg13g2_nand3_1    4
  sg13g2_xnor2_1    4
  sg13g2_buf_4      2
}
set spare_check_rows 8
set spare_check_anchor {^u_config_sync\.cfg\[([1-9]|[12][0-9]|3[0-2])\]}

# Grid by zone
# The lanes zone is the band between the bank rows, west and east are the ends of the strip
# beside them. Columns stand pitch um apart, as many as fill the zone's width where columns is 0.
# Rows stand at the y values of row_y, or row_count rows spread evenly over the zone's height.
# The lanes' rows lie at a seventh, a half and six sevenths of the base's middle band, and the
# ends take three columns over the base's 444 um. A derivative gives the rows of its own band and
# the columns of its own ends (SPARE_LANE_ROWS, SPARE_END_COLUMNS).
set end_columns [flow_setting SPARE_END_COLUMNS 3]
set spare_grid [dict create \
  lanes [list pitch 200 columns 0 row_y [flow_setting SPARE_LANE_ROWS {230 390 550}]] \
  west  [list pitch 150 columns $end_columns row_count 4] \
  east  [list pitch 150 columns $end_columns row_count 4]]

# Dense grid over the control and status units
# A square of the dense grid gets a group where it holds at least the given share of a unit's
# cells and no other group stands in it.
set spare_dense_pitch 100
set spare_dense_share 0.06
set spare_units {
  group_control   {^u_group_control\.}
  walker_control  {^u_span_walker\.(?!u_(start|reduce|step)_)}
  config_sync     {^u_config_sync\.(?!u_status_counters\.)}
  status_counters {^u_config_sync\.u_status_counters\.}
  ring_node       {^u_ring_node\.}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Rows by y, as {xmin xmax orient}, and the boxes that no group may overlap
set rows {}
set row_height ""
set site_width ""
set site_origin [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box getDY]
  set site_width [[$row getSite] getWidth]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Zones
# The lowest row runs beside the south banks and their halos only, at either end of the strip.
set end_rows [lsort -integer -index 0 [dict get $rows [tcl::mathfunc::min {*}[dict keys $rows]]]]
if {[llength $end_rows] != 2} {
  error "spares: the lowest row has [llength $end_rows] parts, where the banks leave one at either end"
}
set lanes_west [lindex $end_rows 0 1]
set lanes_east [lindex $end_rows 1 0]
set zone_boxes [dict create \
  lanes [list $lanes_west [$core yMin] $lanes_east [$core yMax]] \
  west [list [$core xMin] [$core yMin] $lanes_west [$core yMax]] \
  east [list $lanes_east [$core yMin] [$core xMax] [$core yMax]]]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free intervals of [left, right] after taking out intervals cuts
proc interval_cut {intervals cut_left cut_right} {
  set result {}
  foreach interval $intervals {
    lassign $interval left right
    if {$cut_right <= $left || $cut_left >= $right} {
      lappend result $interval
      continue
    }
    if {$cut_left > $left} {
      lappend result [list $left $cut_left]
    }
    if {$cut_right < $right} {
      lappend result [list $cut_right $right]
    }
  }
  return $result
}

# Lower-left corner of the legal place for a block of width by count rows nearest to point x y,
# with the rows' orientations, or an empty list
proc spare_site {x y width count} {
  global rows row_height site_width site_origin obstacles
  set height [expr {$count * $row_height}]
  set best ""
  set candidates {}
  foreach row_y [dict keys $rows] {
    lappend candidates [list [expr {abs($row_y + $height / 2 - $y)}] $row_y]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy bottom
    if {$best ne "" && $dy >= [lindex $best 0]} break

    # Rows that all the block's rows share, less the obstacles
    set free {}
    set orients {}
    for {set index 0} {$index < $count} {incr index} {
      set row_y [expr {$bottom + $index * $row_height}]
      if {![dict exists $rows $row_y]} {
        set free {}
        break
      }
      set segments [lmap segment [dict get $rows $row_y] { lrange $segment 0 1 }]
      lappend orients [lindex [dict get $rows $row_y] 0 2]
      if {$index == 0} {
        set free $segments
      } else {
        set shared {}
        foreach a $free {
          foreach b $segments {
            set left [expr {max([lindex $a 0], [lindex $b 0])}]
            set right [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$right > $left} {
              lappend shared [list $left $right]
            }
          }
        }
        set free $shared
      }
    }
    foreach box $obstacles {
      lassign $box left low right high
      if {$high > $bottom && $low < $bottom + $height} {
        set free [interval_cut $free $left $right]
      }
    }

    # Nearest site-aligned place in each free interval
    foreach interval $free {
      lassign $interval left right
      set first [expr {$left + ($site_width - ($left - $site_origin) % $site_width) % $site_width}]
      set last [expr {$first + (($right - $width - $first) / $site_width) * $site_width}]
      if {$last < $first} continue
      set wanted [expr {$first + round(double($x - $width / 2 - $first) / $site_width) * $site_width}]
      set place [expr {max($first, min($last, $wanted))}]
      set distance [expr {hypot($place + $width / 2 - $x, $dy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $place $bottom $orients]
      }
    }
  }
  return [lrange $best 1 end]
}

# Constant nets for the spares' inputs, which the shared-tie step takes over
set tie_nets {}
foreach {value master pin} {0 sg13g2_tielo L_LO 1 sg13g2_tiehi L_HI} {
  set tie [odb::dbInst_create $block [$db findMaster $master] spare_tie_$value]
  set net [odb::dbNet_create $block spare_tie_${value}_net]
  [$tie findITerm $pin] connect $net
  $tie setLocation [$core xMin] [$core yMin]
  $tie setPlacementStatus PLACED
  dict set tie_nets $value $net
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Makes group index of zone with the given mix near point x y, in count rows, on legal sites
# next to one another. Gates are dont_touch with their inputs low and their outputs open. Flops
# have their data low, reset high and scan enable connected, and stay free for the tree builder
# and the scan stitching.
proc place_spare_group {zone index mix count x y clock} {
  global block db obstacles row_height tie_nets scan_enable
  set cells {}
  foreach {master number} $mix {
    for {set copy 0} {$copy < $number} {incr copy} {
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL"} {
        error "spares: no master $master"
      }
      lappend cells [list [$master_object getWidth] $master_object [regsub {^sg13g2_} $master ""]_$copy]
    }
  }

  # Rows of the block, widest cells first into the shortest row
  set lines [lrepeat $count {}]
  set lengths [lrepeat $count 0]
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    lset lines $shortest [concat [lindex $lines $shortest] [list $cell]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + [lindex $cell 0]}]
  }
  set width [tcl::mathfunc::max {*}$lengths]

  set site [spare_site $x $y $width $count]
  if {![llength $site]} {
    error "spares: no free place for group $zone $index near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $site left bottom orients
  lappend obstacles [list $left $bottom [expr {$left + $width}] [expr {$bottom + $count * $row_height}]]

  set clock_net [[$block findBTerm $clock] getNet]
  set area 0
  set made 0
  for {set line 0} {$line < $count} {incr line} {
    set cursor $left
    foreach cell [lindex $lines $line] {
      lassign $cell cell_width master suffix
      set inst [odb::dbInst_create $block $master spare_${zone}_${index}_$suffix]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SCE { $iterm connect $scan_enable }
          SCD { }
          RESET_B { $iterm connect [dict get $tie_nets 1] }
          default { $iterm connect [dict get $tie_nets 0] }
        }
      }
      $inst setOrient [lindex $orients $line]
      $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
      $inst setPlacementStatus FIRM
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + $cell_width}]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      incr made
    }
  }
  return [list $made $area]
}

# Points of the groups, as {zone x y} in DBU
set points {}
set anchors {}
foreach inst [$block getInsts] {
  if {[regexp $spare_check_anchor [string map {\\ ""} [$inst getName]]]} {
    lappend anchors [centre_of $inst]
  }
}
if {![llength $anchors]} {
  error "spares: no cell matches $spare_check_anchor, the applied colour"
}
set sum_x 0
set sum_y 0
foreach anchor $anchors {
  incr sum_x [lindex $anchor 0]
  incr sum_y [lindex $anchor 1]
}
set check_point [list check [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
puts "spares: large group at the centre of [llength $anchors] registers of the applied colour"

dict for {zone grid} $spare_grid {
  lassign [dict get $zone_boxes $zone] left low right high
  set pitch [expr {[dict get $grid pitch] * $dbu}]
  set columns [dict get $grid columns]
  if {$columns == 0} {
    set columns [expr {max(1, round(double($right - $left) / $pitch))}]
    set pitch [expr {double($right - $left) / $columns}]
  }
  set first [expr {($left + $right) / 2.0 - ($columns - 1) * $pitch / 2.0}]
  if {[dict exists $grid row_y]} {
    set ys [lmap y [dict get $grid row_y] { expr {round($y * $dbu)} }]
  } else {
    set count [dict get $grid row_count]
    set ys {}
    for {set row 0} {$row < $count} {incr row} {
      lappend ys [expr {round($low + ($row + 0.5) * ($high - $low) / $count)}]
    }
  }
  foreach y $ys {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $zone [expr {round($first + $column * $pitch)}] $y]
    }
  }
}

# Squares of the dense grid over the units' cells
set square [expr {$spare_dense_pitch * $dbu}]
set squares {}
dict for {unit pattern} $spare_units {
  set counts {}
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ ""} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    dict incr counts [list [expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]]
    incr total
  }
  if {$total == 0} {
    error "spares: no cell matches $pattern of unit $unit"
  }
  set chosen 0
  dict for {key count} $counts {
    if {$count >= $spare_dense_share * $total} {
      dict lappend squares $key $unit
      incr chosen
    }
  }
  puts "spares: $unit, $total cells, $chosen squares of $spare_dense_pitch um with [expr {round(100 * $spare_dense_share)}]% of them or more"
}
foreach key [lsort -dictionary [dict keys $squares]] {
  lassign $key column row
  set left [expr {[$core xMin] + $column * $square}]
  set low [expr {[$core yMin] + $row * $square}]
  set taken 0
  foreach point [concat $points [list $check_point]] {
    lassign $point - x y
    if {$x >= $left && $x < $left + $square && $y >= $low && $y < $low + $square} {
      set taken 1
    }
  }
  if {!$taken} {
    lappend points [list control [expr {$left + $square / 2}] [expr {$low + $square / 2}]]
  }
}

# Clock of the flops nearest a point
# A spare flop takes the clock port that most of the eight nearest flops trace back to, through
# clock gates and buffers, so that a change can use it in the domain of the logic around it.
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A} && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set flop_clocks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1}} continue
  set port [clock_port [$clock_pin getNet]]
  if {$port ni {clk ring_clk}} continue
  lassign [$inst getLocation] x y
  lappend flop_clocks [list $x $y $port]
}
if {![llength $flop_clocks]} {
  error "spares: no flop traces back to clk or ring_clk"
}

proc nearest_clock {x y} {
  global flop_clocks
  set near {}
  foreach flop $flop_clocks {
    lassign $flop flop_x flop_y port
    lappend near [list [expr {hypot($flop_x - $x, $flop_y - $y)}] $port]
  }
  set votes [dict create clk 0 ring_clk 0]
  foreach flop [lrange [lsort -real -index 0 $near] 0 7] {
    dict incr votes [lindex $flop 1]
  }
  return [expr {[dict get $votes ring_clk] > [dict get $votes clk] ? "ring_clk" : "clk"}]
}

# Groups, the large one first so that it stands next to its check
set cells 0
set area 0
set index [dict create]
foreach point [concat [list $check_point] $points] {
  lassign $point zone x y
  set number [expr {[dict exists $index $zone] ? [dict get $index $zone] : 0}]
  dict set index $zone [expr {$number + 1}]
  set clock [nearest_clock $x $y]
  if {$zone eq "check"} {
    lassign [place_spare_group $zone $number $spare_check_mix $spare_check_rows $x $y $clock] made made_area
  } else {
    lassign [place_spare_group $zone $number $spare_mix $spare_rows $x $y $clock] made made_area
  }
  incr cells $made
  incr area $made_area
  puts [format "spares: group %s %d near %.0f %.0f um, %d cells, flops on %s" $zone $number \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $made $clock]
}
dict for {zone count} $index {
  puts "spares: $count groups in zone $zone"
}
puts [format "spares: %d groups, %d cells, %.1f um2" [llength [concat [list $check_point] $points]] $cells \
  [expr {double($area) / $dbu / $dbu}]]

# Revision ties
# Each bit's tie-high and tie-low stand side by side where the placer put the one in use, so that
# a metal change swaps a bit with a short wire. The unused one has no load and would drift.
set pairs 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(.*u_revision\.g_bit\[[0-9]+\]\.)u_high$} $name - prefix]} continue
  set high $inst
  set low ""
  foreach other [$block getInsts] {
    if {[string map {\\ ""} [$other getName]] eq "${prefix}u_low"} {
      set low $other
    }
  }
  if {$low eq ""} {
    error "spares: $name has no tie-low beside it"
  }
  set used $high
  foreach tie [list $high $low] {
    set net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set used $tie
    }
  }
  set box [$used getBBox]
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set site [spare_site [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width 1]
  if {![llength $site]} {
    error "spares: no free place for the ties of $prefix"
  }
  lassign $site left bottom orients
  lappend obstacles [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
  set cursor $left
  foreach tie [list $high $low] {
    $tie setOrient [lindex $orients 0]
    $tie setLocation $cursor $bottom
    $tie setPlacementStatus FIRM
    set cursor [expr {$cursor + [[$tie getMaster] getWidth]}]
  }

  # A clock wire over the unused tie's pin would leave a metal change no way in, so Metal2 stays
  # off it until routing is done (flow/finish.tcl takes the blockage out).
  foreach tie [list $high $low] {
    if {$tie eq $used} continue
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [$iterm getBBox]
      odb::dbObstruction_create $block [[$db getTech] findLayer Metal2] [expr {[$pin xMin] - 300}] [expr {[$pin yMin] - 300}] \
        [expr {[$pin xMax] + 300}] [expr {[$pin yMax] + 300}]
    }
  }
  incr pairs
}
puts "spares: $pairs revision bits with their tie cells side by side"
