# Ports of the premultiplied check on the final revision's nets, for eco/metal_eco.tcl

# The new logic sets the error flag through the flag's own feedback, the pins of its Q in the
# fan-in of its D, where the flag holds its value outside APPLY_CHECK. The final revision's
# check path into D, which has little slack to spare, keeps its gates.
set cfg_error [find_instance {u_config_sync.cfg\[0\]$*}]
set flag_q [pin_net $cfg_error Q]
set cone {}
set frontier [list [pin_net $cfg_error D]]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || $inst eq $cfg_error || [$inst isBlock]} continue
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $flag_q} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set frontier $next
}
set feedback {}
foreach iterm [$flag_q getITerms] {
  if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
    lappend feedback [$iterm getInst] [[$iterm getMTerm] getName]
  }
}

# A buffer in the feedback that also drives logic outside the next state keeps its input, and
# its loads in the next state take the new value instead. Moved at its input, it would hand the
# new value to that other logic, and its output net would no longer carry the flag for the new
# logic's own input.
for {set level 0} {$level < 4} {incr level} {
  set deeper {}
  set changed 0
  foreach {inst pin} $feedback {
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set inside {}
    set outside 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $cone [[$iterm getInst] getName]]} {
          lappend inside [$iterm getInst] [[$iterm getMTerm] getName]
        } else {
          set outside 1
        }
      }
    }
    if {$outside && [llength $inside] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend deeper {*}$inside
      set changed 1
    } else {
      lappend deeper $inst $pin
    }
  }
  set feedback $deeper
  if {!$changed} break
}
if {![llength $feedback]} {
  error "eco: the error flag's Q reaches no gate in the fan-in of its D"
}
puts "eco: the flag's feedback enters its next state at [expr {[llength $feedback] / 2}] pins"
set sources [dict create \
  error_hold $flag_q \
  rst_both_n [pin_net [find_instance {u_config_sync.rst_both_n$*}] Q] \
  rst_paint_sync_n [pin_net [find_instance u_paint_reset.u_timed_bypass] X]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set sources "apply_state\[$bit\]" [pin_net [find_instance "u_config_sync.apply_state\\\[$bit\\\]\$*"] Q]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set sources "modulate\[$bit\]" [pin_net [find_instance "u_config_sync.cfg\\\[[expr {$bit + 1}]\\\]\$*"] Q]
}
set sinks [dict create error_hold_checked $feedback]
set through_port error_hold
set through_sink error_hold_checked
