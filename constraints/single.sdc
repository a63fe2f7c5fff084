# Derivative shingle_pg_single: constraints beyond constraints/func.sdc

# Premultiplied colour check
# The colour's registers load only on the way into APPLY_CHECK, and the error flag takes the
# comparison in APPLY_START, so the path has two cycles (make single-multicycle-proof). The
# registers are found by their RTL names among the design's registers, whatever suffix synthesis
# gives them, and a count other than the planned 32 and 1 stops whatever reads these constraints.
proc single_registers {pattern first last expected} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]" [get_full_name $cell] -> bit] && $bit >= $first && $bit <= $last} {
      lappend found $cell
    }
  }
  if {[llength $found] != $expected} {
    error "single.sdc: $pattern\[$first:$last\] matched [llength $found] registers, planned $expected"
  }
  return $found
}
set colour_registers [single_registers {u_config_sync[./]cfg} 1 32 32]
set error_flag [single_registers {u_config_sync[./]cfg} 0 0 1]
set error_flag_data [get_pins -of_objects $error_flag -filter "lib_pin_name == D"]
if {[llength $error_flag_data] != 1} {
  error "single.sdc: the error flag has [llength $error_flag_data] data pins, planned 1"
}
set_multicycle_path 2 -setup -from $colour_registers -to $error_flag_data
# The hold check stays at the launching edge.
set_multicycle_path 1 -hold -from $colour_registers -to $error_flag_data
