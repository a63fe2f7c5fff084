# Balance of the clock groups behind the built tree, sourced by flow/clock.tcl

set ::balance_stops {clk_early clk_bank clk_wide ring_gate_clk}
set ::balance_pad_cell sg13g2_buf_4

proc balance_output {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance_arrival {inst pin} {
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "balance: no clock arrival at [$inst getName]/$pin"
  }
  return $arrival
}

# Clock arrivals at the registers below a net, through the tree's buffers and inverters, short of
# clock gates, banks and the buffers of other groups
proc balance_group {net} {
  set arrivals {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || $name eq $::env(CLOCK_GATE_CELL)} continue
      if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        set stop 0
        foreach prefix $::balance_stops {
          if {[string match $prefix* [$inst getName]]} {
            set stop 1
          }
        }
        set output [balance_output $inst]
        if {!$stop && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [balance_arrival $inst CLK]
      }
    }
  }
  return $arrivals
}

# Clock port that drives an input pin, through buffers and gates
proc balance_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "balance: [[$iterm getInst] getName] has an open clock pin"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "balance: undriven clock net [$net getName]"
    }
    set iterm [balance_input $driver]
    if {$iterm eq "NULL"} {
      error "balance: clock pin of [$driver getName] not found"
    }
  }
}

proc balance_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Groups as lists of: name, clock port, pad point (an input pin) or "" for a fixed group, pad
# cell, whether the group is ungated, and the arrivals of its registers
proc balance_groups {block taps trunk_cell} {
  set groups {}
  foreach tap $taps {
    set arrivals [balance_group [[balance_output $tap] getNet]]
    lappend groups [list [$tap getName] clk [$tap findITerm A] $trunk_cell 1 $arrivals]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set arrivals [balance_group [[$inst findITerm GCLK] getNet]]
    if {![llength $arrivals]} continue
    lappend groups [list [$inst getName] [balance_port [$inst findITerm CLK]] [$inst findITerm CLK] \
      $::balance_pad_cell 0 $arrivals]
  }
  set ring_net [[$block findBTerm ring_clk] getNet]
  lappend groups [list ring_clk ring_clk "" "" 1 [balance_group $ring_net]]
  return $groups
}

proc balance_pad {iterm cell count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # The trunk's cells are held against repair, which also bars a buffer ahead of them.
  set held [$inst isDoNotTouch]
  if {$held} {
    unset_dont_touch $inst
  }
  set pads {}
  for {set index 0} {$index < $count} {incr index} {
    lappend pads [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location $location -buffer_name clk_pad -net_name clk_pad]
  }
  if {$held} {
    set_dont_touch $inst
  }
  return $pads
}

# Bank branches
# The banks leave the early buffers for a branch of their own in each half, on the root's net, so
# that their clocks start one stage ahead of the gates' and can be padded to where they belong.
proc balance_bank_branches {block root trunk_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
  set middle_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
  set quarter [expr {double([$core xMax] - [$core xMin]) / 4 / $dbu}]
  set halves {{} {}}
  foreach inst [$block getInsts] {
    if {![string match clk_bank* [$inst getName]] || [string match clk_bank_branch* [$inst getName]]} continue
    set input [$inst findITerm A]
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    set half [expr {$x < $middle_x ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $input]]
  }
  set root_net [[$root findITerm X] getNet]
  foreach half {0 1} side {west east} {
    set pins {}
    foreach iterm [lindex $halves $half] {
      unset_dont_touch [$iterm getInst]
      $iterm disconnect
      $iterm connect $root_net
      lappend pins [get_pins "[[$iterm getInst] getName]/A"]
    }
    if {[llength $pins] > 8} {
      error "balance: [llength $pins] banks in the $side half, more than a branch drives"
    }
    set x [expr {$middle_x + ($half ? $quarter : -$quarter)}]
    set_dont_touch [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $middle_y] \
      -buffer_name clk_bank_branch_$side -net_name clk_bank_branch_$side]
    foreach iterm [lindex $halves $half] {
      set_dont_touch [$iterm getInst]
    }
  }
  estimate_parasitics -placement
}

# Pads each early group, and each bank, in rounds, against the mean of each domain's ungated
# groups before the first round (the taps, and the ring clock's own tree). A pad's delay is taken as 0.2 ns until a round has measured it, and each round adds
# no more pads than the gap holds, so that no group passes that target.
proc balance_clocks {tolerance bank_early taps root trunk_cell} {
  set block [ord::get_db_block]
  set pads {}
  set delay [dict create $::balance_pad_cell 0.2 $trunk_cell 0.2]
  set counts [dict create]
  if {$bank_early > 0} {
    balance_bank_branches $block $root $trunk_cell
  }
  for {set round 1} {$round <= 5} {incr round} {
    set groups [balance_groups $block $taps $trunk_cell]
    if {$round == 1} {
      set ungated_means [dict create]
      foreach group $groups {
        lassign $group name port point cell ungated arrivals
        if {$ungated} {
          dict lappend ungated_means $port [balance_mean $arrivals]
        }
      }
      set latest [dict create]
      dict for {port means} $ungated_means {
        dict set latest $port [balance_mean $means]
      }
    }
    set targets [list]
    foreach group $groups {
      lassign $group name port point cell ungated arrivals
      if {$point eq ""} continue
      lappend targets [list $name $point $cell [expr {[dict get $latest $port] - [balance_mean $arrivals]}]]
    }

    # Banks, against the paint clock's latest group
    if {$bank_early > 0} {
      foreach inst [$block getInsts] {
        if {![string match clk_bank* [$inst getName]] || [string match clk_bank_branch* [$inst getName]]} continue
        set bank_pin ""
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            set bank_pin $iterm
          }
        }
        set arrival [balance_arrival [$bank_pin getInst] [[$bank_pin getMTerm] getName]]
        lappend targets [list [[$bank_pin getInst] getName] [$inst findITerm A] $::balance_pad_cell \
          [expr {[dict get $latest clk] - $bank_early - $arrival}]]
      }
    }

    set added 0
    set worst 0.0
    foreach target $targets {
      lassign $target name point cell gap
      set worst [expr {max($worst, $gap)}]
      if {$gap <= $tolerance} continue
      set count [expr {int(floor($gap / [dict get $delay $cell]))}]
      if {$count < 1} continue
      set pads [concat $pads [balance_pad $point $cell $count]]
      dict set counts $name [list $cell $count $gap]
      incr added $count
    }
    puts [format "balance: round %d, target paint %.3f ns, ring %.3f ns, largest gap %.3f ns, %d pads" $round \
      [dict get $latest clk] [dict get $latest ring_clk] $worst $added]
    if {!$added} break
    estimate_parasitics -placement

    # Delay of one pad, from the groups padded in this round
    set measured [dict create]
    foreach group [balance_groups $block $taps $trunk_cell] {
      lassign $group name port point cell ungated arrivals
      if {![dict exists $counts $name]} continue
      lassign [dict get $counts $name] cell count gap
      dict lappend measured $cell [expr {([balance_mean $arrivals] - ([dict get $latest $port] - $gap)) / $count}]
    }
    dict for {cell values} $measured {
      set value [balance_mean $values]
      if {$value > 0.02} {
        dict set delay $cell $value
      }
    }
    set counts [dict create]
  }
  set_dont_touch $pads

  # The wide branches stay as built. The repair after the tree would otherwise split a far gate
  # group off behind a buffer of the smallest size, whose slow edge held those registers 0.85 ns
  # after the mean arrival in the faster grade (run 052).
  foreach inst [$block getInsts] {
    if {[string match clk_wide* [$inst getName]]} {
      set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "balance: [llength $pads] pads"
  return $pads
}
