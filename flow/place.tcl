# Placement: timing-driven placement, scan stitching by location, then repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] control_trees.tcl]

# Target density a little above the utilization the floorplan aims at, so cells spread evenly
set density $::env(PLACE_DENSITY)

# Revision ties
# The ID register's revision field comes from tie cells that a metal change swaps, so they and
# their nets stay as synthesized, out of the tie step, the buffer removal and the repairs.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] && [string match *revision* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
puts "revision ties: $revision_ties kept as synthesized"

# Synthesis buffers
# REMOVE_SYNTH_BUFFERS 1 takes out the buffers that synthesis drew for fanout on its own estimate,
# so that repair buffers the placed nets only where slew, load and timing ask for it. A buffer on
# a dont_touch net (a revision tie's) stays, since its removal would move its loads onto that net.
if {[flow_setting REMOVE_SYNTH_BUFFERS 0]} {
  set synth_buffers {}
  foreach inst [get_cells -hierarchical -filter "is_buffer == 1" *] {
    set buffer [[ord::get_db_block] findInst [get_name $inst]]
    if {[$buffer isDoNotTouch]} continue
    set held 0
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set held 1
      }
    }
    if {!$held} {
      lappend synth_buffers [get_name $inst]
    }
  }
  puts "synthesis buffers: [llength $synth_buffers]"
  if {[llength $synth_buffers]} {
    remove_buffers {*}$synth_buffers
  }
}

# Lanes
# The lanes are alike to the placer, which left one lane's logic under another lane's banks and
# split lanes in two. A first placement therefore fences each lane's cells between its own banks'
# outer edges, near the banks on either side of a corridor along the middle of the strip. The
# corridor holds the walker and the group control at the centre, which feed all three lanes. At
# 160 um along the bank rows it takes their cells at the placement density, with room for the
# fill bus. The fences then go, since the clock tree and the repairs need rows in them for cells
# of no lane, and the timing-driven placement goes on from there.
set corridor_height 160.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    if {[dict exists $lane_spans $lane]} {
      lassign [dict get $lane_spans $lane] left right
      dict set lane_spans $lane [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
    } else {
      dict set lane_spans $lane [list [$box xMin] [$box xMax]]
    }
  }
}
set core [$block getCoreArea]
set corridor_bottom [expr {([$core yMin] + [$core yMax] - round($corridor_height * $dbu)) / 2}]
set corridor_top [expr {$corridor_bottom + round($corridor_height * $dbu)}]
# One lane has no neighbour to be confused with, and its cells alone would overfill its fence.
set fences {}
if {[dict size $lane_spans] == 1} {
  set lane_spans {}
}
dict for {lane span} $lane_spans {
  lassign $span left right
  set fence [odb::dbRegion_create $block lane$lane]
  odb::dbBox_create $fence $left [$core yMin] $right $corridor_bottom
  odb::dbBox_create $fence $left $corridor_top $right [$core yMax]
  set pattern "^g_lane\\\[$lane\\\]\\."
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $fence addInst $inst
    }
  }
  lappend fences $fence
}
global_placement -density $density
foreach fence $fences {
  foreach inst [$fence getRegionInsts] {
    $fence removeInst $inst
  }
  odb::dbRegion_destroy $fence
}

# Spare cells
# SPARE_CELLS 1 places groups of spare cells for metal changes. They are fixed before the
# timing-driven placement, so that it places the logic round them, and their flops join the
# scan chains and the clock trees like any other.
if {[flow_setting SPARE_CELLS 0]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Timing-driven placement, with the scan inputs still open
# SPEND_SLACK 1 lets this placement and every later setup repair give slack beyond their aim for
# area and power.
if {[flow_setting SPEND_SLACK 0]} {
  set_opt_config -spend_slack 1
}
global_placement -timing_driven -skip_initial_place -density $density

# Scan chains
# Fifteen chains on the paint clock and one on the ring clock, cut west to east by location. They
# are stitched only once the flops have their places, since chains stitched after a first placement
# by wire length held flops up to 1 mm from the logic that a later timing-driven placement had
# moved. Shift runs at 25 MHz, so the chains' own wires don't matter for setup.
stitch_scan_chains {clk 0 15 ring_clk 15 1} scan_in scan_out

# Constant inputs
# Each held pin, the banks' bit masks and the reset pins of flops without a reset among them, gets
# a tie cell of its own a little apart from it, in place of the trees from one tie cell.
# TIE_FANOUT above 1 lets one tie cell hold that many pins within TIE_SPAN um.
split_constant_nets 2.0 [flow_setting TIE_FANOUT 1] [flow_setting TIE_SPAN 0]

# Port buffers and the repair of slew, load and fanout
# Every port meets a buffer of its own, so that the neighbours see one known load and driver.
# Scan enable and test mode are held by case analysis in the functional constraints, yet reach
# every flop and gate, so their nets are buffered too. The outputs get a slew limit of their own
# for the neighbours' port registers, which Liberty doesn't give.
set_max_transition 0.5 [all_outputs]
buffer_ports

# Planned trees of scan enable and the resets
# CONTROL_TREES names scan_en and resets for trees built by zone, where repair otherwise grows
# them net by net. Scan enable reaches every flop and is never timed, so its tree is held as
# built. The reset trees stay open to repair, which mends their recovery paths and the noise
# that the router estimates on their long nets.
foreach control [flow_setting CONTROL_TREES ""] {
  if {$control eq "scan_en"} {
    build_control_tree scan_en sg13g2_buf_1
  } elseif {$control eq "resets"} {
    dict for {net_name name} [reset_nets] {
      build_control_tree $net_name sg13g2_buf_1 $name 0
    }
  } else {
    error "CONTROL_TREES: unknown net $control"
  }
}

estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# Setup repair with ideal clocks
# The resets and other nets of high fanout get their buffer trees from the repair of slew above,
# which doesn't look at timing, so their far ends miss setup until this repair.
repair_timing -setup

# Power recovery
# RECOVER_POWER above 0 takes out buffers and downsizes cells on paths whose slack exceeds
# RECOVER_MARGIN, so that later repairs add back only what the tree and the wires need.
set recover [flow_setting RECOVER_POWER 0]
if {$recover > 0} {
  repair_timing -recover_power $recover -setup_margin [flow_setting RECOVER_MARGIN 0.3]
}

detailed_placement
check_placement

# Reports at the slow corner, with ideal clocks until the tree is built
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 3 > $reports/3_place_summary.rpt
report_tns -max -digits 3 >> $reports/3_place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/3_place_summary.rpt
report_tns -min -digits 3 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt

save_stage 3_place

# Routability
# A global route of the placement, not kept, shows whether the channels and the middle band have
# room. Metal2 and Metal3 give up part of their tracks to pin access, as detailed routing will need.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
