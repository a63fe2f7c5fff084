# Slew at every pin of the clock trees, at one corner in one mode
#
# Runs in the router's Tcl on a routed database. The environment gives CHECK_DB, CHECK_LIBS (the
# corner's Liberty files), CHECK_SDC (the mode's constraints), CHECK_SPEF (the corner's
# parasitics), CHECK_CORNER, CHECK_MODE and SLEW_LIMIT in ns. Exit 1 if a pin is over the limit,
# 2 if the check can't run.

proc fail_to_run {message} {
  puts "FAIL clock_slew: $message"
  exit 2
}

if {[catch {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail_to_run $message
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(SLEW_LIMIT)
set block [ord::get_db_block]

# Pins of the trees
# We walk from each clock port through buffers, inverters, delay cells and the clock inputs of
# the gates. A gate's enable is data and ends the walk, and so does every other input, which is a
# register's or bank's clock pin.
proc plain {name} {
  string map {\\ ""} $name
}
set tree_pins {}
set sinks 0
set cells 0
set seen {}
set nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail_to_run "no net on port $port"
  }
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend tree_pins $pin_name
    set through 0
    if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
      set through 1
    } elseif {[regexp {^sg13g2_[a-z]*lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set through 1
    }
    if {!$through} {
      incr sinks
      continue
    }
    incr cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_pins "[plain [$inst getName]]/[[$output getMTerm] getName]"
        lappend nets [$output getNet]
      }
    }
  }
}
if {$sinks == 0 || $cells == 0} {
  fail_to_run "found $sinks clock pins and $cells tree cells"
}

# Slew at each pin, the larger of rise and fall
set worst ""
set worst_slew 0.0
set over 0
foreach name $tree_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail_to_run "no timing pin $name"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    fail_to_run "no slew at $name"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "over %s %.3f ns" $name $slew]
    }
  }
}

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s clock_slew %s %s: %d pins, %d tree cells, %d clock pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  $verdict $mode $corner [llength $tree_pins] $cells $sinks $worst_slew $worst $limit $over]
exit [expr {$over ? 1 : 0}]
