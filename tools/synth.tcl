# Synthesis of the block at the slow corner

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)

# Wires from the process layers rather than the Liberty wire-load model
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) $::env(SRAM_LEF)

# Registers as written
# Every register keeps its name and its polarity, so that the sign-off's register pairing and the
# equivalence check find them, and scan replaces exactly the flops of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(RESET_PORTS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Units by name
# Every module stays a group of its own while logic is still optimized across the borders, and the
# flat netlist names each made-up cell after its module (u_tag_store._123_), so that the floorplan
# can find a unit's cells by query.
set_keep_hierarchy -all -across

set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach definition $::env(SYNTH_DEFINES) {
    lappend defines -define $definition
  }
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)
link_design

# Clock gates
# The wrappers' gates stay even where an enable is constant, since scan and the tree expect them.
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Revision ties
# Only the ID's revision field instantiates tie cells. Both cells of every bit stay, the unread
# one too, so that a metal change can swap them.
set revision_ties [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo" *]
if {[llength $revision_ties]} {
  set_dont_touch $revision_ties
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Setup margin of synthesis alone
# Synthesis spends every spare ps of a path on area, so paths leave it with almost no slack and the
# layout's wires and clock skew then decide them. SYNTH_SETUP_UNCERTAINTY, where set, takes the
# paint clock's setup uncertainty in ns for synthesis only; the layout keeps the constraints' own.
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)] && $::env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [get_clocks clk]
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/results.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.rpt
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.rpt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
