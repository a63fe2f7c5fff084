# Netlist of the final revision with the base layout's scan chains
#
# The new synthesis netlist gets scan flops as in the base flow, and every flop that the base
# layout has keeps its place in the base chains. A new flop joins the chain of the base flop of
# its clock whose name shares the longest start with its own, right after it, so that the chains
# of unchanged logic keep their routes.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

replace_scan_flops scan_en
set block [ord::get_db_block]

# Base chains
set chains {}
set chain_of [dict create]
set reader [open $::env(ECO_CHAINS)]
while {[gets $reader line] >= 0} {
  set chain [lindex $line 0]
  set flops [lrange $line 2 end]
  dict set chains $chain $flops
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
}
close $reader

# Flops of each clock, and the new ones among them
set clock_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set clock_of [$inst getName] $clock
    }
  }
}
set added {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    error "eco: scan flop $name has no clock"
  }
  if {![dict exists $chain_of $name]} {
    lappend added $name
  }
}

proc shared_start {a b} {
  set length [expr {min([string length $a], [string length $b])}]
  for {set i 0} {$i < $length && [string index $a $i] eq [string index $b $i]} {incr i} {}
  return $i
}

# Each new flop goes after its closest base flop of the same clock
set after [dict create]
foreach name [lsort -dictionary $added] {
  set best ""
  set best_length -1
  dict for {flop chain} $chain_of {
    if {[$block findInst $flop] eq "NULL" || [dict get $clock_of $flop] ne [dict get $clock_of $name]} continue
    set length [shared_start $flop $name]
    if {$length > $best_length} {
      set best $flop
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco: no base flop of the clock of $name"
  }
  dict lappend after $best $name
}

# Stitching
set removed 0
set total 0
dict for {chain flops} $chains {
  set order {}
  foreach flop $flops {
    if {[$block findInst $flop] eq "NULL"} {
      incr removed
      continue
    }
    lappend order $flop
    if {[dict exists $after $flop]} {
      lappend order {*}[dict get $after $flop]
    }
  }

  # A chain never ends on a synchronizer's first stage, whose output may be metastable
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k > 0 && [string match *first_stage* [lindex $order $k]]} {incr k -1} {}
  if {$k != $last} {
    set order [linsert [lreplace $order $k $k] end [lindex $order $k]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [$block findInst $flop]
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }
  connect_scan_output "scan_out\[$chain\]" $net
  puts "eco: chain $chain, [llength $order] flops"
  incr total [llength $order]
}
puts "eco: [llength $added] new flops, $removed base flops gone, $total flops on chains"
if {$total != [dict size $clock_of]} {
  error "eco: $total flops on chains of [dict size $clock_of]"
}

write_verilog $::env(ECO_NETLIST)
