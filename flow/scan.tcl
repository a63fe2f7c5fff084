# Scan by odb: flops become their scan twins after the floorplan, and are stitched into chains by
# location after the first global placement.

# Replaces every flop by its scan twin of the same drive, keeping name, place and connections
proc replace_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $name]} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(dl|sdf)} $name] && ![regexp {^sg13g2_dly} $name]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin_name [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no master $twin_name for $name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  puts "scan: [llength $flops] flops replaced by their scan twins"
  return [llength $flops]
}

# Orders flops in columns of about column_width, down the first and up the next, so that a chain
# starts and ends at the north edge where its ports are
proc serpentine_order {flops column_width} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {2 * max(1, int(ceil(($right - $left) / (2.0 * $column_width))))}]
  set width [expr {($right - $left + 1.0) / $columns}]

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Returns the net on an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitches the scan flops of each clock into its chains, cut by x into chains of equal length.
# chains is a list of {clock first_chain chain_count}.
proc stitch_scan_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stitched {}
  set total 0

  foreach {clock first count} $chains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL"} continue
      if {[dict exists $stitched [$inst getName]]} {
        error "scan: [$inst getName] is clocked by two clocks"
      }
      dict set stitched [$inst getName] $clock
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
    set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
    set size [llength $flops]

    for {set i 0} {$i < $count} {incr i} {
      set chain [expr {$first + $i}]
      set part [lrange $flops [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
      set part [serpentine_order $part [expr {20 * $dbu}]]

      # A chain never ends on a synchronizer's first stage, whose output may be metastable
      set last [expr {[llength $part] - 1}]
      for {set k $last} {$k > 0 && [string match *first_stage* [[lindex $part $k] getName]]} {incr k -1} {}
      if {$k != $last} {
        set part [linsert [lreplace $part $k $k] end [lindex $part $k]]
      }

      set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
      foreach inst $part {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
      }
      connect_scan_output "$scan_out\[$chain\]" $net
      puts "scan: chain $chain on $clock, [llength $part] flops"
      incr total [llength $part]
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
      error "scan: [$inst getName] is on no chain"
    }
  }
  return $total
}

# Drives a scan output port from a chain's last flop, through the port's buffer where it has one
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }

  if {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    set tie_net $port_net
    $bterm connect $net
  }
  remove_unloaded_ties $tie_net
}

# Removes tie cells left with nothing to drive
proc remove_unloaded_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
