# Both modes, functional and scan shift, each at the slow and the fast corner

# Reads both modes' constraints against the built tree. The functional mode keeps the corners slow
# and fast of the setup, and shift gets scenes of its own on the same libraries.
proc read_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc -mode func $::env(SDC_FUNC)

  set slow [list [file rootname [file tail $::env(SLOW_LIB)]] [file rootname [file tail $::env(SRAM_SLOW_LIB)]]]
  set fast [list [file rootname [file tail $::env(FAST_LIB)]] [file rootname [file tail $::env(SRAM_FAST_LIB)]]]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
  foreach {scene factor} $::corner_capacitance {
    set_corner_rc shift_$scene $factor
  }
}

# Extracts the routed wires into FLOW_BUILD/NAME.spef and times every scene on a copy with its
# corner's capacitance
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set nominal $::env(FLOW_BUILD)/$name.spef
  write_spef $nominal
  foreach {corner factor} $::corner_capacitance {
    set scaled $::env(FLOW_BUILD)/${name}_$corner.spef
    set in [open $nominal]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $scaled
    read_spef -corner shift_$corner $scaled
  }
}

# Setup and hold of every scene, and the worst paths of each, into reports/STAGE_*.rpt
proc report_modes {stage} {
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.rpt w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
      puts $summary [format "%-10s %-5s worst %8s ns, %d failing ends" $scene $name $slack $failing]
    }
  }
  close $summary
  report_checks -scenes {slow shift_slow} -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -scenes {fast shift_fast slow} -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports/${stage}_hold.rpt
  report_design_area >> $reports/${stage}_summary.rpt
}
