# When a spare cell is free, and the clock of a spare flop, for the metal stage and its check

proc spare_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Net driven by a tie cell, or by nothing
proc spare_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Why a spare is not free, or an empty string
# A gate is free while none of its outputs carries a net. A flop is free while its data input is
# on a tie net and its output drives only the next scan input of its chain or the chain's scan
# output, since a change keeps that net and adds its loads to it.
proc spare_taken {inst} {
  if {![spare_is_flop $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return "output [[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
    return ""
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || ![spare_tie_net $data]} {
    return "data input on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not a tie"
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    return "output open, on no scan chain"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set scan_input [expr {[[$iterm getMTerm] getName] eq "SCD"}]
    }
  }
  set ports [llength [$output getBTerms]]
  if {[llength $loads] + $ports != 1 || ([llength $loads] == 1 && !$scan_input)} {
    return "output [$output getName] drives [join [concat $loads [lmap bterm [$output getBTerms] {$bterm getName}]] {, }], not only the next scan input"
  }
  return ""
}

# Clock port that a flop's clock pin traces back to through the tree's buffers and inverters, and
# the number of inversions on the way
proc spare_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
