# Check of one hand-off SDC at one corner
#
# Runs in the timer with only the hand-off netlist, the kit's libraries of the corner, the
# hand-off parasitics and the plain SDC, as the chip would. Prints 'PASS key: ...' or
# 'FAIL key: ...' for each check and exits 1 on a failure, 2 where the check can't run.

set top $::env(FLOW_TOP)
set dir $::env(CHECK_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set spef $dir/${top}_$corner.spef
set figures_dir $dir/check
set failed 0

proc verdict {key bad text} {
  puts "[expr {$bad ? "FAIL" : "PASS"}] $key $::mode $::corner: [string trim $text]"
  if {$bad} {
    set ::failed 1
  }
}

proc give_up {text} {
  puts "FAIL check_handoff $::mode $::corner: $text"
  exit 2
}

foreach file [list $dir/$top.v $spef $sdc] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
file mkdir $figures_dir

# Form of the file
# Every command is run in an interpreter that knows only SDC 2.1's commands, as stubs, and no
# Tcl at all, so that a source, a proc, a variable or a loop fails here.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group set_units
  current_design get_ports get_pins get_clocks get_cells get_nets
}
proc stub {args} {
  return objects
}
set reader [interp create -safe]
foreach command [interp eval $reader {info commands}] {
  interp hide $reader $command
}
foreach command $sdc_commands {
  interp alias $reader $command {} stub
}
set stream [open $sdc]
set text [read $stream]
close $stream
set form_errors {}
set command ""
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  if {[catch {interp eval $reader $command} message]} {
    lappend form_errors "line $line_number: $message"
  }
  set command ""
}
interp delete $reader
verdict handoff_sdc_form [llength $form_errors] \
  "[llength $form_errors] lines beyond plain SDC commands with literal values [lrange $form_errors 0 2]"

# Netlist, libraries and parasitics
define_corners $corner
foreach library $::env(CHECK_LIBS) {
  read_liberty -corner $corner $library
}
read_verilog $dir/$top.v
link_design $top
sta::redirect_string_begin
set code [catch {read_spef -corner $corner $spef} message]
set listing [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $listing]
if {$code} {
  lappend warnings $message
}
verdict handoff_spef [llength $warnings] "[llength $warnings] warnings reading the parasitics [lrange $warnings 0 2]"

# Constraints
# Any error, and any warning, such as an object that the netlist lacks, fails the check.
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set listing [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $listing]
if {$code} {
  lappend warnings $message
}
verdict handoff_sdc_read [llength $warnings] "[llength $warnings] errors and warnings reading [file tail $sdc] [lrange $warnings 0 2]"
if {[info commands at_mean_arrival] ne ""} {
  verdict handoff_sdc_read 1 "the sign-off's helper was loaded by the constraints"
}
if {$code} {
  give_up "the constraints did not read"
}

# Unconstrained endpoints and unclocked registers
# The timer lists every endpoint without a clocked arrival, and every input without a delay. The
# first stages of the synchronizers behind the reset ports, and the reset ports themselves, are
# bounded by set_max_delay instead, and count as constrained where that bound gives a path a
# required time.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set listing [sta::redirect_string_end]
set open_ends {}
set bounded 0
set group ""
foreach line [split $listing "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Warning:? ?[0-9]*:? There (?:is|are) [0-9]+ (.*?)\.?$} $line -> group]} continue
  if {![regexp {^  (\S+)$} $line -> name] || $group eq ""} {
    lappend open_ends "unread line '$line'"
    continue
  }
  if {[string match "input ports missing*" $group] && [llength [get_ports -quiet $name]]} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
  } elseif {[string match "unconstrained endpoint*" $group] && [llength [get_pins -quiet $name]]} {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]
  } else {
    set paths {}
  }
  if {[llength $paths] && [string is double -strict [set slack [get_property [lindex $paths 0] slack]]] && abs($slack) < 1e6} {
    incr bounded
  } else {
    lappend open_ends "$name ($group)"
  }
}
verdict handoff_constrained [llength $open_ends] \
  "[llength $open_ends] unconstrained, $bounded bounded by set_max_delay only [lrange $open_ends 0 4]"

# Worst slacks
# Over all paths, over those from inputs and over those to outputs, as the project's constraints
# gave them on the same netlist and parasitics when the file was written.
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  format %.6f [get_property [lindex $paths 0] slack]
}
set figures {}
foreach {side name} {max setup min hold} {
  dict set figures $name [list [worst $side] [worst $side -from [all_inputs -no_clocks]] [worst $side -to [all_outputs]]]
  puts "FIGURE ${name}_slack_${mode}_${corner}_ns [lindex [dict get $figures $name] 0]"
}

set project $figures_dir/${mode}_${corner}_project.txt
if {![file readable $project]} {
  give_up "no figures of the project's constraints in $project"
}
set stream [open $project]
set mismatches {}
set compared 0
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 4} continue
  lassign $line name all inputs outputs
  foreach label {all inputs outputs} theirs [list $all $inputs $outputs] ours [dict get $figures $name] {
    incr compared
    if {$theirs ne $ours && ($theirs eq "none" || $ours eq "none" || abs($theirs - $ours) > 1.5e-6)} {
      lappend mismatches "$name $label $ours against $theirs"
    }
  }
}
close $stream
verdict handoff_slack [expr {[llength $mismatches] || $compared != 6}] \
  "setup [dict get $figures setup], hold [dict get $figures hold] (all, from inputs, to outputs),\
   [expr {$compared - [llength $mismatches]}] of 6 equal to the project's constraints [lrange $mismatches 0 2]"

# Sign-off's figures of the same mode and corner, for the record only, since the sign-off
# extracts its own parasitics with each corner's RC
if {[info exists ::env(CHECK_SIGNOFF_REPORT)] && [file readable $::env(CHECK_SIGNOFF_REPORT)]} {
  package require json
  set stream [open $::env(CHECK_SIGNOFF_REPORT)]
  set report [json::json2dict [read $stream]]
  close $stream
  foreach name {setup hold} {
    set key ${name}_slack_${mode}_${corner}_ns
    if {[dict exists $report figures $key]} {
      set theirs [dict get $report figures $key]
      set ours [lindex [dict get $figures $name] 0]
      puts [format "SIGNOFF %s: hand-off %.6f ns, sign-off %.6f ns, difference %+.6f ns" $key $ours $theirs [expr {$ours - $theirs}]]
    }
  }
}

# Constraints as the timer holds them, against those of the project's file
set effective $figures_dir/[file rootname [file tail $sdc]]_effective.sdc
write_sdc -no_timestamp $effective
set held {}
foreach file [list $figures_dir/${mode}_${corner}_project_effective.sdc $effective] {
  set stream [open $file]
  lappend held [lsort [split [read $stream] "\n"]]
  close $stream
}
set differing [llength [lmap line [lindex $held 0] { if {$line in [lindex $held 1]} continue; set line }]]
incr differing [llength [lmap line [lindex $held 1] { if {$line in [lindex $held 0]} continue; set line }]]
verdict handoff_sdc_same $differing "$differing lines differ between the constraints that the timer holds from either file"

exit $failed
