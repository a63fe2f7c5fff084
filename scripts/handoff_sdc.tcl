# Plain constraints of one mode at one corner for the hand-off
#
# Runs in the timer on the hand-off netlist, the kit's libraries and the hand-off parasitics of
# the corner, reads the project's constraints with the sign-off's port-budget helper as the
# sign-off does, and writes each SDC command that they ran with its objects and values spelled
# out. The helper's words '-clock CLOCK -reference_pin PIN' come out with the register clock pin
# that it picked at this corner, so that the chip can read the file with no helper.

set top $::env(FLOW_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set project_sdc [file normalize $::env(HANDOFF_SDC)]
set plain_sdc $out/${top}_${mode}_$corner.sdc
set figures_dir $out/check
file mkdir $figures_dir

define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_verilog $out/$top.v
link_design $top
read_spef -corner $corner $out/${top}_$corner.spef

# Recorder of SDC commands
# Each command of SDC 2.1 that the timer has is replaced by one that notes the call, when it
# comes straight from the project's file, and then runs it. Calls from the helper's own procs
# are not noted, since their effect shows in the words that the file passes on.
namespace eval ::handoff {
  variable calls {}
  variable commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_sense set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
    set_resistance set_timing_derate set_voltage set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group set_units
  }
}

# An argument as SDC text: a list of design objects becomes one get_* command, any other value
# stays literal
proc ::handoff::word {value} {
  set kinds {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind]} {
      set kinds {}
      break
    }
    dict set kinds $kind 1
  }
  if {![dict size $kinds]} {
    if {[string is double -strict $value] || [regexp {^[-A-Za-z0-9_.]+$} $value]} {
      return $value
    }
    return "{$value}"
  }
  if {[dict size $kinds] > 1} {
    error "an argument mixes [join [dict keys $kinds] { and }] objects, which one SDC list can't hold"
  }
  switch [dict keys $kinds] {
    Port { set access get_ports; set names [lmap item $value { get_name $item }] }
    Pin { set access get_pins; set names [lmap item $value { get_full_name $item }] }
    Clock { set access get_clocks; set names [lmap item $value { get_name $item }] }
    Instance { set access get_cells; set names [lmap item $value { get_full_name $item }] }
    Net { set access get_nets; set names [lmap item $value { get_full_name $item }] }
    default { error "no SDC object access for [dict keys $kinds] objects" }
  }
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "object name '$name' can't be written in braces"
    }
  }
  return "\[$access {[join $names]}\]"
}

foreach command $::handoff::commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq $::project_sdc} {
      set words [lmap value $args { ::handoff::word $value }]
      lappend ::handoff::calls [list [dict get $frame line] COMMAND $words]
    }
    uplevel 1 [linsert $args 0 ::handoff::real_COMMAND]
  }]
}

# Project constraints against the built tree, with the helper as the flow reads them
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
uplevel #0 [list source $project_sdc]

foreach command $::handoff::commands {
  if {[info commands ::handoff::real_$command] eq ""} continue
  rename ::$command {}
  rename ::handoff::real_$command ::$command
}

# Clocks that the helper propagated without a set_propagated_clock in the file
set stated {}
set last_clock -1
foreach call $::handoff::calls {
  lassign $call line command words
  if {$command eq "create_clock"} {
    set last_clock $line
  }
  if {$command eq "set_propagated_clock"} {
    foreach {match names} [regexp -all -inline {\[get_clocks \{([^\}]*)\}\]} $words] {
      lappend stated {*}$names
    }
  }
}
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated] && [get_name $clock] ni $stated} {
    lappend propagated [get_name $clock]
  }
}

# Reference pins that the helper picked, one for each clock
set references {}
foreach call $::handoff::calls {
  lassign $call line command words
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set references [lindex $words [expr {[lsearch -exact $words -clock] + 1}]] [lindex $words $at+1] 1
  }
}

# Plain SDC
# Comment lines and blank lines of the project's file stand in order between the commands that
# follow them, so that every exception keeps its reason right above it.
set stream [open $project_sdc]
set source_lines [split [read $stream] "\n"]
close $stream

proc comments_between {first last} {
  set text {}
  for {set number $first} {$number < $last && $number <= [llength $::source_lines]} {incr number} {
    set line [lindex $::source_lines $number-1]
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      lappend text [string trim $line]
    }
  }
  return $text
}

set lines [list \
  "# Written by scripts/handoff_sdc.tcl from [file tail $project_sdc] on the routed netlist and its parasitics" \
  "# at $corner, for timing at that corner. Port budgets refer to the register clock pin" \
  "# nearest the mean clock arrival of its clock there:"]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    regexp {^\[get_pins \{(.*)\}\]$} $pin -> pin
    lappend lines "#   $clock: $pin"
  }
}
lappend lines ""

set done 0
set index 0
foreach call $::handoff::calls {
  lassign $call line command words
  if {$line > $done} {
    lappend lines {*}[comments_between [expr {$done + 1}] $line]
    set done $line
  }
  lappend lines [join [list $command {*}$words]]
  if {$line == $last_clock && [llength $propagated]
      && [lindex $::handoff::calls $index+1 0] != $last_clock} {
    lappend lines "# Timed through the built clock trees" "set_propagated_clock \[get_clocks {[join $propagated]}\]"
    set propagated {}
  }
  incr index
}
lappend lines {*}[comments_between [expr {$done + 1}] [expr {[llength $source_lines] + 1}]]
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set stream [open $plain_sdc w]
puts $stream [join $lines "\n"]
close $stream
puts "wrote $plain_sdc, [llength $::handoff::calls] commands"

# Timing under the project's constraints
# Worst setup and hold, over all paths and over those from inputs and to outputs, and the
# constraints as the timer holds them, for the hand-off check to compare with the plain file's
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  format %.6f [get_property [lindex $paths 0] slack]
}
set stream [open $figures_dir/${mode}_${corner}_project.txt w]
foreach {side name} {max setup min hold} {
  puts $stream "$name [worst $side] [worst $side -from [all_inputs -no_clocks]] [worst $side -to [all_outputs]]"
}
close $stream
write_sdc -no_timestamp $figures_dir/${mode}_${corner}_project_effective.sdc
