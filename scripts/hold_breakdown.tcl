# Endpoints behind the hold repair's cells, by launch and capture clock branch, from a final database
#
# Runs in the router's Tcl with the flow's setup. The environment gives FLOW_INPUT (the final
# database), HOLD_SPEF (the fast corner's parasitics) and HOLD_REPORT. Exit 1 if it can't run.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow modes.tcl]
read_modes
read_spef -corner fast $::env(HOLD_SPEF)
read_spef -corner shift_fast $::env(HOLD_SPEF)
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc is_hold_cell {inst} {
  expr {[regexp {^hold[0-9]+$} [plain_name $inst]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock branch of a sink: the first gate, early, wide, bank or ring buffer above it, or its tap
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set name [plain_name $driver]
    set master [[$driver getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      return "gate"
    }
    foreach prefix {clk_tap clk_early clk_wide clk_bank ring_gate_clk} {
      if {[string match $prefix* $name]} {
        return [expr {$depth == 0 || $prefix eq "clk_tap" ? $prefix : "$prefix tree"}]
      }
    }
    incr depth
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "cell $master"
    }
    set net [$input getNet]
  }
  return "undriven"
}

proc clock_iterm {inst} {
  foreach pin {CLK A_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Endpoints that each hold chain reaches
set hold_cells 0
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr hold_cells
  set nets [list [[output_iterm $inst] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend nets [[output_iterm $load] getNet]
      } else {
        dict incr endpoints "[plain_name $load]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr endpoints [$bterm getName]
    }
  }
}
if {$hold_cells == 0} {
  puts "FAIL hold_breakdown: no hold cell in $::env(FLOW_INPUT)"
  exit 1
}

# Worst hold path into each endpoint, with the clock arrival of both ends
set report [open $::env(HOLD_REPORT) w]
puts $report "endpoint\tpin\tscene\tslack\tlaunch_branch\tcapture_branch\tlaunch_arrival\tcapture_arrival\tstartpoint"
set groups [dict create]
set unread 0
dict for {endpoint count} $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    set pin [get_ports -quiet $endpoint]
  }
  set path ""
  foreach candidate_scene {fast shift_fast} {
    foreach candidate [find_timing_paths -path_delay min -to $pin -scenes $candidate_scene -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < $slack} {
        set path $candidate
        set slack [get_property $candidate slack]
        set scene $candidate_scene
      }
    }
  }
  if {$path eq ""} {
    incr unread
    continue
  }
  set start [get_property $path startpoint]
  set capture_branch port
  set capture_arrival 0.0
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> capture_name pin_name]} {
    set capture_inst [$block findInst $capture_name]
    set clock_pin [clock_iterm $capture_inst]
    if {$clock_pin ne ""} {
      set capture_branch [clock_branch $clock_pin]
      set capture_arrival [get_property [get_pins "$capture_name/[[$clock_pin getMTerm] getName]"] arrival_min_rise]
    }
  } else {
    set pin_name port
  }
  regsub {\[[0-9]+\]$} $pin_name "" pin_name
  if {[regexp {^A_} $pin_name]} {
    set pin_name "bank $pin_name"
  }
  set launch_branch port
  set launch_arrival 0.0
  set start_name [get_full_name $start]
  if {[regexp {^(.*)/([^/]+)$} $start_name -> launch_name]} {
    set launch_inst [$block findInst $launch_name]
    set clock_pin [clock_iterm $launch_inst]
    if {$clock_pin ne ""} {
      set launch_branch [clock_branch $clock_pin]
      set launch_arrival [get_property [get_pins "$launch_name/[[$clock_pin getMTerm] getName]"] arrival_min_rise]
    }
  }
  puts $report [format "%s\t%s\t%s\t%.3f\t%s\t%s\t%.3f\t%.3f\t%s" $endpoint $pin_name $scene $slack \
    $launch_branch $capture_branch $launch_arrival $capture_arrival $start_name]
  set key "$pin_name\t$launch_branch -> $capture_branch"
  if {![dict exists $groups $key]} {
    dict set groups $key {0 0 0.0}
  }
  lassign [dict get $groups $key] ends cells skew
  dict set groups $key [list [expr {$ends + 1}] [expr {$cells + $count}] [expr {$skew + $capture_arrival - $launch_arrival}]]
}
close $report

puts "hold_breakdown: $hold_cells hold cells reach [dict size $endpoints] endpoints, $unread without a hold path"
puts "hold_breakdown: pin\tlaunch -> capture\tendpoints\thold cells before them\tmean capture - launch arrival (ns)"
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] ends cells skew
  puts [format "hold_breakdown: %s\t%d\t%d\t%.3f" $key $ends $cells [expr {$skew / $ends}]]
}
