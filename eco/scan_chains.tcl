# Writes the scan chains of a routed database, one line a chain: its number and its flops in
# shift order. Buffers, delay cells and pairs of inverters between flops are followed.

proc chain_next {net} {
  set seen {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach bterm [$net getBTerms] {
      if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && !$inverted} {
        return [list flop $inst]
      }
      if {$pin ne "A"} continue
      if {[regexp {^sg13g2_(buf|dlygate|clkbuf)} $master]} {
        set out [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
        set out [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if {$out ne "NULL" && [lsearch -exact $seen [$out getName]] < 0} {
        lappend seen [$out getName]
        lappend nets $out [expr {$inverted ^ $flip}]
      }
    }
  }
  return {}
}

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set out [open $::env(ECO_CHAINS) w]
set total 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [chain_next $net]
    if {![llength $next]} {
      error "scan chain $chain ends after [llength $flops] flops without reaching its output"
    }
    lassign $next kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at $object"
      }
      break
    }
    lappend flops [$object getName]
    set net [[$object findITerm Q] getNet]
  }
  puts $out "$chain [llength $flops] $flops"
  incr total [llength $flops]
  puts "chain $chain: [llength $flops] flops"
}
close $out
puts "scan chains: $chain chains, $total flops"
