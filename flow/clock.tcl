# Clock trees: a balanced trunk of the paint clock, local trees below its taps, early bank clocks

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set middle_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set centre_x [expr {($core_left + $core_right) / 2}]
set quarter [expr {($core_right - $core_left) / 4}]

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "clock: no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Trunk cells
# No trunk cell drives more than eight loads, the library's fanout limit.
set trunk_cell sg13g2_buf_16
set bank_cell sg13g2_buf_8

# Bank clock pins off the paint clock
# They join the trunk again after the local trees are built, so that the banks are clocked ahead
# of the registers by the depth of a local tree. Their read path is the tightest.
set bank_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  }
}
foreach iterm $bank_pins {
  $iterm disconnect
}

# Clock gates of the paint clock, which join the early branches below. Gates of the ring clock
# stay on its own tree. A gate whose registers spread along more than one and a half quarters
# of the strip is wide: its tree is as long as the trunk's, so it hangs beside the root.
set paint_gates {}
set wide_gates {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set xs {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend xs [lindex [[$sink getInst] getLocation] 0]
    }
  }
  if {[llength $xs] && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu > 1.5 * $quarter} {
    lappend wide_gates $gate
  } else {
    lappend paint_gates $gate
  }
}

# Taps, one for each quarter of the strip
# A tap stands at the middle of its quarter and takes every sink of the paint clock there: the
# registers and the clock gates. The taps lie at 1/8 and 3/8 of the strip on either side of the
# centre, so that the trunk below reaches each through the same cells and length of wire.
set sinks {{} {} {} {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  set index [expr {max(0, min(3, int(($x - $core_left) / $quarter)))}]
  lset sinks $index [concat [lindex $sinks $index] [list [sta_pin $iterm]]]
}
set taps {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$core_left + ($index + 0.5) * $quarter}]
  set tap [insert_buffer -buffer_cell $trunk_cell -load_pins [lindex $sinks $index] \
    -location [list $x $middle_y] -buffer_name clk_tap$index -net_name clk_tap$index]
  lappend taps $tap
}

# Stages ahead of the taps
# A gated register's clock passes its gate, which the taps' registers don't, so with the gates on
# early buffers those registers still came 0.1 ns (fast) to 0.35 ns (slow) after their ungated
# neighbours, and hold repair padded every path into them (run 037). GATE_BALANCE puts that many
# buffers ahead of each tap, in place of the gate's delay.
set tap_inputs $taps
set tap_stages {}
for {set stage 0} {$stage < [flow_setting GATE_BALANCE 0]} {incr stage} {
  set inputs {}
  foreach tap $tap_inputs {
    set box [$tap getBBox]
    set x [expr {double([$box xMin]) / $dbu - 20.0}]
    set y [expr {double([$box yMin]) / $dbu}]
    lappend inputs [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [get_name $tap]/A] \
      -location [list $x $y] -buffer_name clk_tap_stage -net_name clk_tap_stage]
  }
  set tap_stages [concat $tap_stages $inputs]
  set tap_inputs $inputs
}

# Trunk
# The root stands at the centre below the clock pin and feeds a west and an east branch, each of
# which feeds the two taps of its half.
set tap_names [lmap tap $tap_inputs { get_name $tap }]
set west [insert_buffer -buffer_cell $trunk_cell \
  -load_pins [get_pins [list [lindex $tap_names 0]/A [lindex $tap_names 1]/A]] \
  -location [list [expr {$centre_x - $quarter}] $middle_y] -buffer_name clk_branch_west -net_name clk_branch_west]
set east [insert_buffer -buffer_cell $trunk_cell \
  -load_pins [get_pins [list [lindex $tap_names 2]/A [lindex $tap_names 3]/A]] \
  -location [list [expr {$centre_x + $quarter}] $middle_y] -buffer_name clk_branch_east -net_name clk_branch_east]
set root [insert_buffer -buffer_cell $trunk_cell \
  -load_pins [get_pins [list [get_name $west]/A [get_name $east]/A]] \
  -location [list $centre_x $middle_y] -buffer_name clk_root -net_name clk_root]
set trunk [concat $taps $tap_stages [list $west $east $root]]
set_dont_touch $trunk
detailed_placement

# Local trees
# Below each tap, behind each clock gate, and for the ring clock on its own. Clusters of at most
# eight sinks keep the library's fanout limit at the leaves.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [get_name [get_nets -of_objects [get_pins [get_name $tap]/X]]]
}
foreach inst [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
  lappend tree_nets [get_name [get_nets -of_objects [get_pins [get_name $inst]/GCLK]]]
}

# Gates of the ring clock leave its tree while it is built and join it again at its root below,
# so that their registers come about when the others do.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_gates {}
foreach iterm [$ring_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend ring_gates $iterm
  }
}
foreach iterm $ring_gates {
  $iterm disconnect
}
lappend tree_nets [$ring_net getName]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 {*}$::env(CTS_ARGS)

# Fanout of the trees' upper levels
# The tree builder bounds only its clusters at the leaves. Below a tap that holds many sinks it
# can hang more than eight buffers on one net, over the library's fanout limit, so such a net's
# loads are shared out behind as few new buffers as keep every net within eight. Each load then
# passes one more cell, and its registers stay level with one another.
set split_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(clk_tap|clkbuf_)} [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set parts [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set part [lrange $loads $first [expr {$first + $size - 1}]]
    set xs [lmap iterm $part { expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu} }]
    set ys [lmap iterm $part { expr {double([lindex [[$iterm getInst] getLocation] 1]) / $dbu} }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend split_buffers [insert_buffer -buffer_cell $bank_cell -load_pins [lmap iterm $part { sta_pin $iterm }] \
      -location [list $x $y] -buffer_name clk_split -net_name clk_split]
  }
}
if {[llength $split_buffers]} {
  puts "clock: [llength $split_buffers] buffers share out loads of tree nets over eight"
  detailed_placement
}

set ring_buffers {}
for {set first 0} {$first < [llength $ring_gates]} {incr first 8} {
  set part [lrange $ring_gates $first [expr {$first + 7}]]
  set xs {}
  set ys {}
  foreach iterm $part {
    $iterm connect $ring_net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  lappend ring_buffers [insert_buffer -buffer_cell $bank_cell -load_pins [lmap iterm $part { sta_pin $iterm }] \
    -location [list $x $y] -buffer_name ring_gate_clk -net_name ring_gate_clk]
}

# Bank clocks
# Each bank gets a buffer at the middle of its pin edge, in the rows beyond the halo.
set bank_buffers {}
foreach iterm $bank_pins {
  $iterm connect [[[lindex $taps 0] findITerm X] getNet]
}
estimate_parasitics -placement
foreach iterm $bank_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  if {double([$box yMin]) / $dbu > $middle_y} {
    set y [expr {double([$box yMin]) / $dbu - 45.0}]
  } else {
    set y [expr {double([$box yMax]) / $dbu + 45.0}]
  }
  lappend bank_buffers [insert_buffer -buffer_cell $bank_cell -load_pins [list [sta_pin $iterm]] \
    -location [list $x $y] -buffer_name clk_bank -net_name clk_bank]
}

# Early branches
# The tree builder balances the trees behind the clock gates on their own, so a gated register
# came a gate and a tree later than its neighbours, up to 0.9 ns. The gates and the bank buffers
# therefore hang on early buffers beside the taps, fed by the same branch, which takes the depth
# of a local tree out of their clocks. Each early buffer drives at most eight of them, the
# nearest together.
set early_loads {{} {} {} {}}
foreach inst [$block getInsts] {
  if {$inst in $paint_gates} {
    set clock_pin [$inst findITerm CLK]
  } elseif {[[$inst getMaster] getName] eq $bank_cell && [string match clk_bank* [$inst getName]]} {
    set clock_pin [$inst findITerm A]
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set index [expr {max(0, min(3, int(($x - $core_left) / $quarter)))}]
  set branch [expr {$index < 2 ? $west : $east}]
  $clock_pin disconnect
  $clock_pin connect [[$branch findITerm X] getNet]
  lset early_loads $index [concat [lindex $early_loads $index] [list [list $x [sta_pin $clock_pin]]]]
}
set early_buffers {}
for {set index 0} {$index < 4} {incr index} {
  set loads [lsort -real -index 0 [lindex $early_loads $index]]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set xs [lmap load $part { lindex $load 0 }]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    lappend early_buffers [insert_buffer -buffer_cell $trunk_cell -load_pins [lmap load $part { lindex $load 1 }] \
      -location [list $x $middle_y] -buffer_name clk_early -net_name clk_early]
  }
}

# Wide gates
# Their registers came 0.3 ns after their neighbours behind an early buffer (run 033), so they
# take their clock from a buffer beside the root, fed by the clock pin.
set wide_buffers {}
for {set first 0} {$first < [llength $wide_gates]} {incr first 8} {
  set wide_pins {}
  foreach gate [lrange $wide_gates $first [expr {$first + 7}]] {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    lappend wide_pins [sta_pin $clock_pin]
  }
  lappend wide_buffers [insert_buffer -buffer_cell $trunk_cell -load_pins $wide_pins \
    -location [list $centre_x $middle_y] -buffer_name clk_wide -net_name clk_wide]
}
set_dont_touch [concat $bank_buffers $early_buffers $wide_buffers $ring_buffers $split_buffers]
detailed_placement

# Constraints again, now against the built tree, in both modes
source [file join [file dirname [info script]] modes.tcl]
read_modes
estimate_parasitics -placement

# Balance of the groups
# Each clock gate's registers, each tap's registers and the ring clock's own registers form a
# group whose arrival spreads by a few ps, while the groups themselves spread by 1 ns (run 041).
# CLOCK_BALANCE sets the tolerance in ns: buffers go ahead of each early group until it arrives
# within the tolerance of its domain's latest group, and BANK_EARLY clocks every bank that much
# ahead of the paint clock's groups.
if {[flow_setting CLOCK_BALANCE 0] > 0} {
  source [file join [file dirname [info script]] balance.tcl]
  balance_clocks [flow_setting CLOCK_BALANCE 0] [flow_setting BANK_EARLY 0] $taps $root $trunk_cell
}

# Setup and hold repair in both modes
# Every end is held to 0.1 ns of hold slack at the fast corner, which the banks' inputs needed on
# this kit and which covers the change from estimated to extracted wires elsewhere. HOLD_MARGIN
# sets another margin, and RECOVER_POWER a recovery as at placement.
set hold_margin [flow_setting HOLD_MARGIN 0.1]
repair_timing -setup
set recover [flow_setting RECOVER_POWER 0]
if {$recover > 0} {
  repair_timing -recover_power $recover -setup_margin [flow_setting RECOVER_MARGIN 0.3]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports of both modes behind the tree
estimate_parasitics -placement
report_modes 4_cts
report_clock_skew -digits 3 > $::env(FLOW_BUILD)/reports/4_cts_skew.rpt

save_stage 4_cts
