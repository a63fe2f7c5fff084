# Constant inputs: one tie cell beside every pin that is held high or low

# Synthesis drives every constant of the block from one tie cell of each value through trees of
# buffers and inverters across the strip, and the repair of slew and load buffers those further.
# The timer gives a constant net no slew, so no repair ever bounds them, while the sign-off holds
# each pin to its Liberty limit (a bank's bit mask to 0.595 ns). These trees are therefore taken
# apart before the repair, and every held pin gets a tie cell of its own next to it.

# Follows a constant from net through buffers and inverters, and returns {iterm value} for each
# pin that it holds and {instance} for each buffer or inverter on the way, or left driving nothing
# by an earlier repair. A buffer that drives a port stays, since every port keeps a buffer of its
# own.
proc constant_loads {net value} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
    }
    if {$output eq "NULL"} {
      lappend cells $inst
      continue
    }
    if {$output eq "" || [llength [$output getBTerms]]} {
      lappend loads [list $iterm $value]
      continue
    }
    lappend cells $inst
    lassign [constant_loads $output [expr {$kind eq "inv" ? !$value : $value}]] more_loads more_cells
    set loads [concat $loads $more_loads]
    set cells [concat $cells $more_cells]
  }
  return [list $loads $cells]
}

# Moves a held pin onto net. A dont_touch cell (a spare) gives up its flag for the move alone.
proc move_held_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  if {$held} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    $inst setDoNotTouch 1
  }
}

# A dont_touch tie cell (the ID's revision field) keeps its net and loads as synthesized.
proc split_constant_nets {separation {fanout 1} {span 0}} {
  set block [ord::get_db_block]
  set ports {1 {sg13g2_tiehi L_HI} 0 {sg13g2_tielo L_LO}}

  # Held pins and the trees behind the tie cells
  set loads {}
  set cells {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    dict for {value port} $ports {
      lassign $port master pin
      if {[[$inst getMaster] getName] eq $master} {
        lassign [constant_loads [[$inst findITerm $pin] getNet] $value] more_loads more_cells
        set loads [concat $loads $more_loads]
        set cells [concat $cells $more_cells]
        dict lappend ties $value $inst
      }
    }
  }

  # Every held pin onto the net of the first tie cell of its value
  set nets {}
  dict for {value port} $ports {
    lassign $port master pin
    if {[dict exists $ties $value]} {
      set tie [lindex [dict get $ties $value] 0]
    } else {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_$pin"]
      $tie setLocation {*}[[[lindex [lindex $loads 0] 0] getInst] getLocation]
      $tie setPlacementStatus PLACED
      [$tie findITerm $pin] connect [odb::dbNet_create $block "tie_$pin"]
    }
    dict set nets $value [[$tie findITerm $pin] getNet]
  }
  foreach load $loads {
    lassign $load iterm value
    move_held_pin $iterm [dict get $nets $value]
  }

  # The trees and the other tie cells go
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  dict for {value insts} $ties {
    foreach inst [lrange $insts 1 end] {
      set net [[$inst findITerm [lindex [dict get $ports $value] 1]] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "ties: [llength $loads] held pins, [llength $cells] buffers and inverters removed"

  # A tie cell of its own beside each pin, or one for each group of nearby pins
  if {$fanout > 1} {
    dict for {value port} $ports {
      share_tie_cells [dict get $nets $value] {*}$port $fanout $span
    }
    return
  }
  dict for {value port} $ports {
    lassign $port master pin
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation $separation $library/$master/$pin
  }
}

# Shared tie cells
# The held pins of one value are cut into groups of at most fanout pins within a square of span
# um, walking along strips of span height. Each group gets its own tie cell at its
# median pin, so no tie net is longer than about twice the span. At 8 pins within 40 um a net
# stays under 50 fF, a sixth of the tie cell's load limit.
proc share_tie_cells {net master pin fanout span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($span * $dbu)}]
  set tie_master [[ord::get_db] findMaster $master]

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list [expr {$y / $limit}] $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  # Groups along each strip
  set groups {}
  set group {}
  foreach load $loads {
    lassign $load - x y
    set trial [concat $group [list $load]]
    set xs [lmap item $trial { lindex $item 1 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {[llength $group] && ([llength $group] >= $fanout || $extent > $limit || [lindex $load 0] != [lindex $group 0 0])} {
      lappend groups $group
      set group [list $load]
    } else {
      set group $trial
    }
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # One tie cell and net for each group, the old tie cell and net go
  set old_ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_ties [$iterm getInst]
    }
  }
  set index 0
  foreach group $groups {
    set name "tie_${pin}_$index"
    set tie [odb::dbInst_create $block $tie_master $name]
    set middle [lindex [lsort -integer -index 1 $group] [expr {[llength $group] / 2}]]
    $tie setLocation [lindex $middle 1] [lindex $middle 2]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $tie_net
    foreach load $group {
      move_held_pin [lindex $load 3] $tie_net
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr index
  }
  # Each port that the constant drives gets a tie cell and net of its own, so that no two
  # ports share a net.
  set port_index 0
  foreach port [$net getBTerms] {
    set name "tie_${pin}_port$port_index"
    incr port_index
    set box [$port getBBox]
    set tie [odb::dbInst_create $block $tie_master $name]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $port_net
    $port disconnect
    $port connect $port_net
  }
  foreach inst $old_ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net

  # The groups are held as they are, since the repair would otherwise split them into
  # more tie cells again.
  puts "ties: [llength $loads] pins held by $master in $index groups of at most $fanout within $span um"
}
