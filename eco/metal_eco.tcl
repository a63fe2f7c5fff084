# Revision shingle_pg_modulate_metal on the final revision's routed database: the new logic goes
# onto free spare cells, the ID's changed revision bits swap their tie cells' nets, and the nets
# whose pins change are listed for the route. The result is written as DEF for the route of those
# nets alone.

source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
file mkdir $work

# The database keeps the netlist's escapes in names (cfg\[0\]), the RTL's names have none
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# Wire or via of a net on Metal5 or above, which a route on Metal2 to Metal4 would take away
set frozen_layers {Metal5 TopMetal1 TopMetal2}
proc upper_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set count 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $::frozen_layers} {
      incr count
    }
  }
  return $count
}

# Pins of every net before the change
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Free spares by type
# A spare is free by the rule of eco/spare_rule.tcl. Its tie nets are routed again once it leaves
# them, so a spare on a tie net with wire on Metal5 or above can't be taken. Held wires may cover
# a spare's open output, which the router then can't reach. The route of an earlier round names
# such spares (ECO_BLOCKED), and this round passes them over. A free flop stands under its master
# and the clock port that its clock pin traces back to (sg13g2_sdfrbpq_1@clk).
source [file join [file dirname [info script]] spare_rule.tcl]
set blocked {}
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
  set file [open $::env(ECO_BLOCKED)]
  set blocked [split [string trim [read $file]]]
  close $file
}
set spare_prefix $::env(ECO_SPARE_PREFIX)
set free [dict create]
set spare_count 0
set upper_ties 0
set free_flops 0
foreach inst [$block getInsts] {
  if {![string match "$spare_prefix*" [$inst getName]]} continue
  incr spare_count
  if {[spare_taken $inst] ne ""} continue
  set flop [spare_is_flop $inst]
  set used 0
  foreach iterm [$inst getITerms] {
    if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [upper_shapes [$iterm getNet]]} {
      set used 1
    }
  }
  if {$used} {
    incr upper_ties
    continue
  }
  if {[$inst getName] in $blocked} continue
  set key [[$inst getMaster] getName]
  if {$flop} {
    set clock [spare_clock $inst]
    if {![llength $clock] || [lindex $clock 1] % 2} continue
    append key @[lindex $clock 0]
    incr free_flops
  }
  dict lappend free $key $inst
}
puts "eco: $spare_count spares in the layout, [llength [concat {*}[dict values $free]]] of them free ($free_flops flops),\
  $upper_ties more on ties routed above Metal4, [llength $blocked] with no way into their outputs"

# New logic from the spare synthesis
set netlist [open $::env(ECO_NETLIST)]
set text [read $netlist]
close $netlist
if {[regexp {\yassign\y} $text]} {
  error "eco: $::env(ECO_NETLIST) joins nets by assign, which the change can't build from cells"
}
set ports [dict create]
foreach {-> direction range name} [regexp -all -inline {\y(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
set gates {}
foreach {-> master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
    lappend pins $pin $net
  }
  lappend gates [list $name $master $pins]
}
if {![llength $gates]} {
  error "eco: no gates in $::env(ECO_NETLIST)"
}

# Registers and constants of the new logic
# Synthesis maps a register to a flop without a scan mux (ECO_FLOP_MAP), which goes onto a spare
# scan flop of its clock. Its clock pin names the port of its clock and stays on the spare's tree,
# and a reset pin held high by a tie of the netlist stays on the spare's tie. Any other use of a
# constant has no spare to come from.
set flop_map [expr {[info exists ::env(ECO_FLOP_MAP)] ? $::env(ECO_FLOP_MAP) : {}}]
set constants [dict create]
set kept {}
foreach gate $gates {
  lassign $gate name master pins
  if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
    foreach {pin net} $pins {
      dict set constants $net [expr {$level eq "hi"}]
    }
  } else {
    lappend kept $gate
  }
}
set gates {}
set clock_ports {}
set registers [dict create]
foreach gate $kept {
  lassign $gate name master pins
  if {[dict exists $flop_map $master]} {
    set clock ""
    set kept_pins {}
    foreach {pin net} $pins {
      if {$pin eq "CLK"} {
        set clock $net
      } elseif {$pin eq "RESET_B" && [dict exists $constants $net] && [dict get $constants $net]} {
        continue
      } else {
        lappend kept_pins $pin $net
      }
    }
    if {$clock eq "" || [dict exists $constants $clock]} {
      error "eco: register $name has no clock port"
    }
    lappend clock_ports $clock
    dict set registers $name [dict get $pins Q]
    lappend gates [list $name "[dict get $flop_map $master]@$clock" $kept_pins]
  } else {
    lappend gates $gate
  }
}
foreach gate $gates {
  foreach {pin net} [lindex $gate 2] {
    if {[dict exists $constants $net] || ($net in $clock_ports && $pin ne "CLK")} {
      error "eco: gate [lindex $gate 0] takes $net on pin $pin, which no spare can give"
    }
  }
}
proc library_master {master} {
  return [lindex [split $master @] 0]
}

# Ports of the new logic on the layout's nets, found by register and port names
# The change's own script (ECO_PORTS) sets sources, the layout's net of each input port, and
# sinks, the pins that each output port drives. through_port and through_sink name the input and
# output between which the new logic sits on a path of the layout.
source $::env(ECO_PORTS)

dict for {port direction} $ports {
  if {$port in $clock_ports} continue
  if {($direction eq "input" && ![dict exists $sources $port]) || ($direction eq "output" && ![dict exists $sinks $port])} {
    error "eco: port $port of the new logic has no place in the layout"
  }
}

# Repeater trees of the ports
# A port's net is tapped where it already runs, on a net of its repeater tree (its buffers and
# inverter pairs) of the same polarity.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc repeater_tree {root} {
  set tree [list [list $root 0]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      lappend tree [list $output [expr {$kind eq "inv" ? !$polarity : $polarity}]]
    }
  }
  return $tree
}

proc pin_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [centre [$iterm getInst]] $point]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

set port_points [dict create]
dict for {port net} $sources {
  set points {}
  foreach entry [repeater_tree $net] {
    lassign $entry tree_net polarity
    if {$polarity} continue
    foreach iterm [$tree_net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
  }
  dict set port_points $port $points
}

# Gates onto spares
# Each gate takes the nearest free spare of its type from the centre of what it connects to. A
# first pass goes from the inputs on, where a gate's loads are not placed yet, and three more
# passes place every gate again with all of its neighbours known.
set reach [expr {$::env(ECO_REACH) * $dbu}]
set driver_of [dict create]
set loads_of [dict create]
foreach gate $gates {
  lassign $gate name master pins
  foreach {pin net} $pins {
    set mterm [[[ord::get_db] findMaster [library_master $master]] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set driver_of $net $name
    } else {
      dict lappend loads_of $net $name
    }
  }
}

# Gates between the final revision's next state and the flag lie on that path, so they go
# between its driver and the flag, and the far inputs come to them through repeaters.
set through [dict create]
set reached [list $through_port]
while {[llength $reached]} {
  set net [lindex $reached 0]
  set reached [lrange $reached 1 end]
  if {![dict exists $loads_of $net]} continue
  foreach name [dict get $loads_of $net] {
    if {[dict exists $through $name]} continue
    dict set through $name 1
    foreach gate $gates {
      if {[lindex $gate 0] ne $name} continue
      foreach {pin output} [lindex $gate 2] {
        if {[dict exists $driver_of $output] && [dict get $driver_of $output] eq $name} {
          lappend reached $output
        }
      }
    }
  }
}

# Nets of the new logic that join parts far apart, such as a result that travels across the
# strip, pull neither end towards the other. Repeaters take them later.
set long_nets $::env(ECO_LONG_NETS)

# Centres of the pins of a port that drives a net, for an input of the new logic read at a port
proc port_pin_points {net} {
  set points {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set spare_of [dict create]
proc gate_centre {gate} {
  lassign $gate name master pins
  if {[dict exists $::through $name]} {
    lassign [centre [net_driver [dict get $::sources $::through_port]]] x0 y0
    lassign [centre [lindex [dict get $::sinks $::through_sink] 0]] x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set points {}
  foreach {pin net} $pins {
    if {[dict exists $::sources $net]} {
      # A port counts at its driver until the gate has a place, then at its tree's nearest pin
      set driver [net_driver [dict get $::sources $net]]
      if {[dict exists $::last_point $name]} {
        set near ""
        foreach point [dict get $::port_points $net] {
          if {$near eq "" || [distance $point [dict get $::last_point $name]] < [distance $near [dict get $::last_point $name]]} {
            set near $point
          }
        }
        lappend points $near
      } elseif {$driver ne ""} {
        lappend points [centre $driver]
      } else {
        lappend points {*}[port_pin_points [dict get $::sources $net]]
      }
    } elseif {[dict exists $::sinks $net]} {
      lappend points [centre [lindex [dict get $::sinks $net] 0]]
    } elseif {$net ni $::long_nets} {
      set others {}
      if {[dict exists $::driver_of $net]} {
        lappend others [dict get $::driver_of $net]
      }
      if {[dict exists $::loads_of $net]} {
        lappend others {*}[dict get $::loads_of $net]
      }
      foreach other $others {
        if {$other ne $name && [dict exists $::spare_of $other]} {
          lappend points [centre [dict get $::spare_of $other]]
        }
      }
    }
  }
  if {![llength $points]} {
    set points [cone_points $name]
  }
  if {![llength $points]} {
    error "eco: gate $name connects to nothing placed"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc take_spare {gate} {
  lassign $gate name master
  set point [gate_centre $gate]
  if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
    error "eco: no free spare $master for gate $name: the spares' types don't fit the new logic"
  }
  set best ""
  foreach spare [dict get $::free $master] {
    if {$best eq "" || [distance [centre $spare] $point] < [distance [centre $best] $point]} {
      set best $spare
    }
  }
  if {[distance [centre $best] $point] > $::reach} {
    error [format "eco: the nearest free %s for gate %s is %s um from (%s, %s), beyond %s um" $master $name \
      [um [distance [centre $best] $point]] [um [lindex $point 0]] [um [lindex $point 1]] $::env(ECO_REACH)]
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  dict set ::spare_of $name $best
  return [list $best $point]
}

proc release_spare {name master} {
  dict lappend ::free $master [dict get $::spare_of $name]
  dict unset ::spare_of $name
}

# A register of the new logic comes first, since its next state depends on its own output. Until
# its neighbours are placed it counts at the ports and sinks that the gates around it reach.
proc cone_points {name} {
  set points {}
  set seen [dict create $name 1]
  set frontier [list $name]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach gate $frontier {
      foreach {pin net} [dict get $::pins_of $gate] {
        if {[dict exists $::sources $net]} {
          set driver [net_driver [dict get $::sources $net]]
          if {$driver ne ""} {
            lappend points [centre $driver]
          } else {
            lappend points {*}[port_pin_points [dict get $::sources $net]]
          }
        } elseif {[dict exists $::sinks $net]} {
          lappend points [centre [lindex [dict get $::sinks $net] 0]]
        }
        set others [expr {[dict exists $::loads_of $net] ? [dict get $::loads_of $net] : {}}]
        if {[dict exists $::driver_of $net]} {
          lappend others [dict get $::driver_of $net]
        }
        foreach other $others {
          if {![dict exists $seen $other] && ![string match *@* [dict get $::gate_master $other]]} {
            dict set seen $other 1
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return $points
}
set pins_of [dict create]
set gate_master [dict create]
foreach gate $gates {
  dict set pins_of [lindex $gate 0] [lindex $gate 2]
  dict set gate_master [lindex $gate 0] [lindex $gate 1]
}

set last_point [dict create]
set waiting $gates
while {[llength $waiting]} {
  set next {}
  foreach gate $waiting {
    lassign $gate name master pins
    set ready 1
    foreach {pin net} [expr {[string match *@* $master] ? {} : $pins}] {
      if {[dict exists $driver_of $net] && [dict get $driver_of $net] ne $name && ![dict exists $spare_of [dict get $driver_of $net]]} {
        set ready 0
      }
    }
    if {$ready} {
      take_spare $gate
    } else {
      lappend next $gate
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: the new logic has a loop"
  }
  set waiting $next
}
set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach gate $gates {
    lassign $gate name master
    dict set last_point $name [centre [dict get $spare_of $name]]
    release_spare $name $master
    dict set placed $name [take_spare $gate]
  }
}

# Annealing of the spares' choice
# Moves and swaps of gates between free spares of their type shorten the new logic's wire, each
# net counted by the half perimeter of its gates and of the nearest pin of each port it reads,
# and the flag's input at the flag. The long nets don't count here either: with them, the
# comparison drifted towards the flag and its worst path lost 0.9 ns in a trial.
expr {srand(1)}
set gate_pins [dict create]
set net_gates [dict create]
foreach gate $gates {
  lassign $gate name master pins
  dict set gate_pins $name $pins
  foreach {pin net} $pins {
    if {[dict exists $sources $net] || $net in $long_nets} continue
    if {[lsearch -exact [expr {[dict exists $net_gates $net] ? [dict get $net_gates $net] : {}}] $name] < 0} {
      dict lappend net_gates $net $name
    }
  }
}
set position [dict create]
dict for {name spare} $spare_of {
  dict set position $name [centre $spare]
}
proc net_cost {net} {
  set xs {}
  set ys {}
  foreach name [dict get $::net_gates $net] {
    lassign [dict get $::position $name] x y
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $::sinks $net]} {
    lassign [centre [lindex [dict get $::sinks $net] 0]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc gate_cost {name} {
  set cost 0
  set point [dict get $::position $name]
  foreach {pin net} [dict get $::gate_pins $name] {
    if {[dict exists $::sources $net]} {
      set near ""
      foreach candidate [dict get $::port_points $net] {
        set d [distance $candidate $point]
        if {$near eq "" || $d < $near} {
          set near $d
        }
      }
      set cost [expr {$cost + $near}]
    } elseif {[dict exists $::net_gates $net]} {
      set cost [expr {$cost + [net_cost $net]}]
    }
  }
  return $cost
}
set names [dict keys $spare_of]
set master_of [dict create]
set same_master [dict create]
foreach gate $gates {
  dict set gate_master [lindex $gate 0] [lindex $gate 1]
}
foreach name $names {
  set master [dict get $gate_master $name]
  dict set master_of $name $master
  dict lappend same_master $master $name
}
set moves [expr {$::env(ECO_ANNEAL) * [llength $names]}]
set cost 0
foreach name $names {
  set cost [expr {$cost + [gate_cost $name]}]
}
set start_cost $cost
set temperature [expr {50.0 * $dbu}]
set cooling [expr {exp(log(0.01) / max(1, $moves))}]
set accepted 0
for {set move 0} {$move < $moves} {incr move} {
  set name [lindex $names [expr {int(rand() * [llength $names])}]]
  set master [dict get $master_of $name]
  set choices [concat [dict get $free $master] [dict get $same_master $master]]
  set choice [lindex $choices [expr {int(rand() * [llength $choices])}]]
  set swap [expr {$choice in $names}]
  if {$swap && $choice eq $name} continue
  set touched [list $name]
  if {$swap} {
    lappend touched $choice
  }
  set before 0
  foreach gate $touched {
    set before [expr {$before + [gate_cost $gate]}]
  }
  set old_spare [dict get $spare_of $name]
  if {$swap} {
    set other_spare [dict get $spare_of $choice]
    dict set spare_of $name $other_spare
    dict set spare_of $choice $old_spare
    dict set position $name [centre $other_spare]
    dict set position $choice [centre $old_spare]
  } else {
    if {[distance [centre $choice] [dict get $position $name]] > $reach} continue
    dict set spare_of $name $choice
    dict set position $name [centre $choice]
  }
  set after 0
  foreach gate $touched {
    set after [expr {$after + [gate_cost $gate]}]
  }
  set delta [expr {$after - $before}]
  if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
    incr accepted
    if {!$swap} {
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $choice]
      dict lappend free $master $old_spare
    }
  } else {
    if {$swap} {
      dict set spare_of $choice [dict get $spare_of $name]
      dict set position $choice [centre [dict get $spare_of $name]]
    }
    dict set spare_of $name $old_spare
    dict set position $name [centre $old_spare]
  }
  set temperature [expr {$temperature * $cooling}]
}
set cost 0
foreach name $names {
  set cost [expr {$cost + [gate_cost $name]}]
}
dict for {name spare} $spare_of {
  dict set placed $name [list $spare [dict get $position $name]]
}
puts [format "eco: annealing, %d of %d moves taken, wire estimate from %s to %s um" $accepted $moves [um $start_cost] [um $cost]]

# Spare pins onto the new logic's nets
# The spares' inputs leave their tie nets, and a tie that keeps no load stays where it is. A port's
# net is tapped where it already runs: each new load goes onto the net of the port's repeater tree
# (its buffers and inverter pairs) with a pin nearest to it and a free load within the fanout
# limit of 8, so that no flop drives a long new stub.
set new_nets [dict create]
set net_prefix [expr {[info exists ::env(ECO_NET_PREFIX)] ? $::env(ECO_NET_PREFIX) : "metal_"}]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] "$::net_prefix[string trim [string map {[ _ ] {}} $name] _]"]
    if {$net eq "NULL"} {
      error "eco: net for $name can't be made"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Spares and the shared tie nets are kept from optimization, which also bars edits of their pins
# until it is lifted.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      lappend held $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach {flag object} [lreverse $held] {
    $object setDoNotTouch $flag
  }
}

proc iterm_centre {iterm} {
  return [centre [$iterm getInst]]
}

# A taken flop keeps its output net, which goes on driving its scan chain and takes the new loads.
# The net takes the RTL register's name (ECO_REGISTER_PREFIX and the register's name in the
# netlist), so that constraints and checks find the register while its instance keeps the spare's.
set chain_loads {}
set renamed {}
dict for {name signal} $registers {
  set net [[[lindex [dict get $placed $name] 0] findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend chain_loads $iterm
    }
  }
  set old_name [$net getName]
  set new_name "$::env(ECO_REGISTER_PREFIX)[lindex [split $name \$] 0]"
  if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
    error "eco: the output net of register $name can't be named $new_name"
  }
  dict set start_pins $new_name [dict get $start_pins $old_name]
  dict unset start_pins $old_name
  lappend renamed [list $old_name $new_name]
  dict set new_nets $signal $net
}
set file [open $work/renamed_nets.txt w]
foreach pair $renamed {
  puts $file [join $pair " "]
}
close $file

set port_loads [dict create]
foreach gate $gates {
  lassign $gate name master pins
  lassign [dict get $placed $name] spare point
  foreach {pin signal} $pins {
    set iterm [$spare findITerm $pin]
    if {![$iterm isOutputSignal] && [dict exists $sources $signal]} {
      dict lappend port_loads $signal $iterm
    } elseif {[$iterm getNet] ne [new_net $signal]} {
      connect $iterm [new_net $signal]
    }
  }
  puts [format "eco: gate %s (%s) on spare %s at (%s, %s), %s um from the centre of its connections" $name $master \
    [$spare getName] [um [lindex [centre $spare] 0]] [um [lindex [centre $spare] 1]] [um [distance [centre $spare] $point]]]
}

# A tap on a net with wire above Metal4 would change the frozen layers where the route joins it,
# so such nets are taken last. Where the port's own polarity has no other net within
# ECO_TAP_REACH um of a load, a free spare buffer on the nearest such net without that wire, or
# else a spare inverter on one of the other polarity, drives the port's far loads.
proc take_free {master point} {
  set best ""
  if {[dict exists $::free $master]} {
    foreach spare [dict get $::free $master] {
      if {$best eq "" || [distance [centre $spare] $point] < [distance [centre $best] $point]} {
        set best $spare
      }
    }
  }
  if {$best eq "" || [distance [centre $best] $point] > $::reach} {
    return ""
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

proc nearest_net {nets point taken} {
  set best ""
  set best_distance ""
  foreach net $nets {
    set load [expr {[sink_count $net] + ([dict exists $taken $net] ? [dict get $taken $net] : 0)}]
    if {$load >= 8} continue
    set d [pin_distance $net $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

set tap_reach [expr {$::env(ECO_TAP_REACH) * $dbu}]
set buffers {}

# Spare buffer on the port's own polarity, or spare inverter on the other, for a group of loads.
# It takes one load on the tree net nearest to the group's centre.
proc spare_repeater {port group same_low other_low taken} {
  set x 0
  set y 0
  foreach iterm $group {
    set x [expr {$x + [lindex [iterm_centre $iterm] 0]}]
    set y [expr {$y + [lindex [iterm_centre $iterm] 1]}]
  }
  set point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  set tap_cell ""
  foreach {nets master output} [list $same_low sg13g2_buf_4 X $other_low sg13g2_inv_1 Y] {
    lassign [nearest_net $nets $point $taken] net d
    if {$net eq "" || [llength $group] > 8} continue
    set near ""
    foreach iterm [$net getITerms] {
      if {$near eq "" || [distance [iterm_centre $iterm] $point] < [distance $near $point]} {
        set near [iterm_centre $iterm]
      }
    }
    set tap_cell [take_free $master $near]
    if {$tap_cell ne ""} break
  }
  if {$tap_cell eq ""} {
    return 0
  }
  connect [$tap_cell findITerm A] $net
  set tap [new_net "${port}_tap"]
  connect [$tap_cell findITerm $output] $tap
  foreach iterm $group {
    connect $iterm $tap
  }
  lappend ::buffers [list $tap_cell $point]
  puts [format "eco: spare %s %s on %s (%s of %s) takes %d new loads, %s um from their centre" $master \
    [$tap_cell getName] [$net getName] [expr {$output eq "X" ? "a copy" : "the inverse"}] $port [llength $group] \
    [um [distance [centre $tap_cell] $point]]]
  return 1
}

dict for {port loads} $port_loads {
  set same_low {}
  set same_high {}
  set other_low {}
  foreach entry [repeater_tree [dict get $sources $port]] {
    lassign $entry net polarity
    # A port's own net keeps its buffer as its only load
    if {[llength [$net getBTerms]]} continue
    if {[upper_shapes $net]} {
      if {!$polarity} {
        lappend same_high $net
      }
    } elseif {$polarity} {
      lappend other_low $net
    } else {
      lappend same_low $net
    }
  }

  # Taps within reach, chosen before any is made
  set taken [dict create]
  set direct {}
  set waiting {}
  foreach iterm $loads {
    lassign [nearest_net $same_low [iterm_centre $iterm] $taken] net d
    if {$net ne "" && $d <= $tap_reach} {
      dict incr taken $net
      lappend direct $iterm $net $d
    } else {
      lappend waiting $iterm
    }
  }

  # Where the near tree nets have no room for every load, all of the port's loads go behind one
  # spare repeater, which takes a single load on the tree. Otherwise the loads left over would
  # stretch a far net of the tree across the strip.
  if {[llength $waiting] && [spare_repeater $port $loads $same_low $other_low [dict create]]} continue
  foreach {iterm net d} $direct {
    connect $iterm $net
    puts [format "eco: %s/%s takes %s from %s, %s um from its nearest pin" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $port [$net getName] [um $d]]
  }
  if {![llength $waiting]} continue
  if {[spare_repeater $port $waiting $same_low $other_low $taken]} continue

  # Nets with wire above Metal4 last
  foreach iterm $waiting {
    lassign [nearest_net [concat $same_low $same_high] [iterm_centre $iterm] $taken] net d
    if {$net eq ""} {
      error "eco: no net of the repeater tree of $port has a free load for [[$iterm getInst] getName]"
    }
    dict incr taken $net
    connect $iterm $net
    puts [format "eco: %s/%s takes %s from %s, %s um from its nearest pin" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $port [$net getName] [um $d]]
  }
}

dict for {port sink} $sinks {
  foreach {inst pin} $sink {
    connect [$inst findITerm $pin] [new_net $port]
  }
}

# Repeaters on long new nets
# The new logic's inputs and output can lie far apart, and a spare gate of the smallest size
# drives a long wire slowly. A new net whose loads lie more than ECO_REPEAT um from its driver
# gets free spare buffers along the way, each the nearest one to its point on the line, one for
# every ECO_REPEAT um. Far loads on both sides of the driver along the strip get a line each, since
# one line to their centre would end near the driver. A taken flop's scan load keeps its place.
#
# The long nets carry a result that changes only at an apply, so the timed nets take the nearest
# buffers first.
set repeat [expr {$::env(ECO_REPEAT) * $dbu}]
set repeat_order {}
dict for {signal net} $new_nets {
  if {$signal ni $long_nets} {
    lappend repeat_order $signal $net
  }
}
dict for {signal net} $new_nets {
  if {$signal in $long_nets} {
    lappend repeat_order $signal $net
  }
}
foreach {signal net} $repeat_order {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm in $chain_loads} continue
    if {[$iterm isInputSignal] && [distance [centre $driver] [iterm_centre $iterm]] > $repeat} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  lassign [centre $driver] start_x start_y
  set west {}
  set east {}
  foreach iterm $far {
    if {[lindex [iterm_centre $iterm] 0] < $start_x} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  set lines [expr {[llength $west] && [llength $east] ? [list west $west east $east] : [list "" $far]}]
  foreach {side loads} $lines {
    set x 0
    set y 0
    foreach iterm $loads {
      set x [expr {$x + [lindex [iterm_centre $iterm] 0]}]
      set y [expr {$y + [lindex [iterm_centre $iterm] 1]}]
    }
    set target [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    set length [distance [centre $driver] $target]
    set count [expr {int(ceil($length / $repeat)) - 1}]
    set shares {}
    for {set step 1} {$step <= $count} {incr step} {
      lappend shares [expr {double($step) / ($count + 1)}]
    }
    # A timed net's driver is a spare gate of size 1, so its first repeater stands a quarter of
    # the spacing from it, and the rest follow at the full spacing.
    if {$signal ni $long_nets && $length > $repeat} {
      set shares {}
      for {set place [expr {$repeat / 4.0}]} {$place < $length - $repeat / 4.0} {set place [expr {$place + $repeat}]} {
        lappend shares [expr {$place / $length}]
      }
    }
    set from $net
    set step 0
    foreach share $shares {
      incr step
      set point [list [expr {int($start_x + $share * ([lindex $target 0] - $start_x))}] \
        [expr {int($start_y + $share * ([lindex $target 1] - $start_y))}]]
      set best ""
      dict for {master spares} $free {
        if {![regexp {^sg13g2_buf_} $master]} continue
        foreach spare $spares {
          if {$best eq "" || [distance [centre $spare] $point] < [distance [centre $best] $point]} {
            set best $spare
          }
        }
      }
      if {$best eq "" || [distance [centre $best] $point] > $reach} {
        error [format "eco: no free spare buffer within %s um of (%s, %s) to repeat %s" $::env(ECO_REACH) \
          [um [lindex $point 0]] [um [lindex $point 1]] [$net getName]]
      }
      set master [[$best getMaster] getName]
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
      connect [$best findITerm A] $from
      set from [new_net "${signal}[expr {$side eq "" ? "" : "_$side"}]_repeat$step"]
      connect [$best findITerm X] $from
      lappend buffers [list $best $point]
      puts [format "eco: spare buffer %s (%s) repeats %s at (%s, %s), %s um from its point" [$best getName] $master \
        [$net getName] [um [lindex [centre $best] 0]] [um [lindex [centre $best] 1]] [um [distance [centre $best] $point]]]
    }
    foreach iterm $loads {
      connect $iterm $from
    }
  }
}

# Revision field
# Each bit's tie pair holds a high and a low tie cell side by side, and the bit's loads hang on
# one of them. Where a bit changes, the two tie cells swap nets, so that the loads keep their net
# and its wires, and only its end at the tie pair is routed again.
if {$::env(ECO_REVISION) ne ""} {
  set revision [expr {$::env(ECO_REVISION)}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [[find_instance [string map {[ \\[ ] \\]} [format $::env(ECO_REVISION_HIGH) $bit]]] findITerm L_HI]
    set low [[find_instance [string map {[ \\[ ] \\]} [format $::env(ECO_REVISION_LOW) $bit]]] findITerm L_LO]
    set want [expr {($revision >> $bit) & 1}]
    set driver [expr {$want ? $low : $high}]
    set other [expr {$want ? $high : $low}]
    set loaded [$driver getNet]
    if {$loaded eq "NULL" || ![sink_count $loaded]} {
      puts "eco: revision bit $bit stays $want"
      continue
    }
    set spare_net [$other getNet]
    if {$spare_net eq "NULL"} {
      set spare_net [odb::dbNet_create $block "${net_prefix}revision_$bit"]
    } elseif {[sink_count $spare_net]} {
      error "eco: both tie cells of revision bit $bit have loads"
    }
    connect $driver $spare_net
    connect $other $loaded
    puts "eco: revision bit $bit set to $want, [$loaded getName] with [sink_count $loaded] loads now driven by [[$other getInst] getName]"
  }
}

# Changed nets
# A net that lost a pin loses its wires and is routed again. A net that only gained pins keeps
# its wires, and the route adds the new branches. The route keeps to Metal4 and below, so a net
# that lost a pin but has wire on Metal5 or above keeps its wires too, and the route takes away
# only the lower wires near the lost pins (trim_windows.txt) and joins the new pins.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
set trim_reach [expr {round($::env(ECO_TRIM) * $dbu)}]
set rerouted {}
set extended {}
set trimmed {}
set file [open $work/trim_windows.txt w]
foreach net $changed {
  set name [$net getName]
  set lost {}
  if {[dict exists $start_pins $name]} {
    foreach pin [dict get $start_pins $name] {
      if {$pin ni [net_pins $net]} {
        lappend lost $pin
      }
    }
  }
  if {[$net getWire] eq "NULL" || ([llength $lost] && ![upper_shapes $net])} {
    lappend rerouted $net
    continue
  }
  if {![llength $lost]} {
    lappend extended $net
    continue
  }
  lappend trimmed $net
  foreach pin $lost {
    set slash [string last / $pin]
    if {$slash < 0} {
      error "eco: [$net getName] with wire above Metal4 loses port $pin"
    }
    set box [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] getBBox]
    puts $file [join [list $name [expr {[$box xMin] - $trim_reach}] [expr {[$box yMin] - $trim_reach}] \
      [expr {[$box xMax] + $trim_reach}] [expr {[$box yMax] + $trim_reach}]] " "]
  }
}
close $file
set file [open $work/net_changes.txt w]
foreach net $changed {
  set name [$net getName]
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set after [net_pins $net]
  set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  puts $file [join [list $name [join $lost " "] [join $gained " "]] \t]
}
close $file
set unloaded 0
set file [open $work/changed_nets.txt w]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![sink_count $net]} {
    incr unloaded
  }
  puts $file "[$net getName] routed"
}
foreach net $extended {
  puts $file "[$net getName] extended"
}
foreach net $trimmed {
  puts $file "[$net getName] trimmed"
}
close $file
puts "eco: [llength $changed] nets changed: [llength $rerouted] routed again, of which $unloaded keep no load,\
  [llength $extended] keep their wires and gain branches, [llength $trimmed] keep their upper wires and are trimmed near lost pins"

# Spares used by type
set used [dict create]
dict for {name entry} $placed {
  dict incr used [dict get $gate_master $name]
}
foreach entry $buffers {
  dict incr used [[[lindex $entry 0] getMaster] getName]
}
dict for {master count} $used {
  puts "eco: $count spares $master used, [llength [dict get $free $master]] left free"
}
set file [open $work/spares_used.txt w]
foreach entry [concat [dict values $placed] $buffers] {
  puts $file [[lindex $entry 0] getName]
}
close $file
set file [open $work/spare_gates.txt w]
dict for {name entry} $placed {
  puts $file "[[lindex $entry 0] getName] $name"
}
foreach entry $buffers {
  puts $file "[[lindex $entry 0] getName] buffer"
}
close $file

write_def $work/patched.def
