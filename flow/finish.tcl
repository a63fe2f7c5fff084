# Filler cells, the final database and its timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]
read_modes

# Keepouts of the unused revision ties
# Metal2 stayed off their pins while the nets were routed, so that a metal change can reach them.
# The masks hold no such shape, so the blockages go before the final database.
set block [ord::get_db_block]
set tie_boxes {}
foreach inst [$block getInsts] {
  if {[string match *u_revision* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend tie_boxes [$inst getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach cell $tie_boxes {
    if {[$box xMin] < [$cell xMax] && [$box xMax] > [$cell xMin] && [$box yMin] < [$cell yMax] && [$box yMax] > [$cell yMin]} {
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}

# Fillers
# Plain fillers only, since the kit's decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Checks of the routed layout with its fillers
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
detailed_route -check_only -output_drc $reports/7_final_drc.rpt
check_antennas -report_file $reports/7_final_antennas.rpt
check_wiring

# Timing of both modes on extracted wires, with the sign-off's corner factors
extract_corners 7_final
report_modes 7_final
report_clock_skew -digits 3 > $reports/7_final_skew.rpt

save_stage 7_final
file mkdir $::env(FLOW_BUILD)/final
write_db $::env(FLOW_BUILD)/final/$::env(FLOW_TOP).odb
write_def $::env(FLOW_BUILD)/final/$::env(FLOW_TOP).def

# Netlist of the routed layout, without the fillers, which hold no logic
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(FLOW_BUILD)/final/$::env(FLOW_TOP).v
