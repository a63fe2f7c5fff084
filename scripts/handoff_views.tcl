# Hand-off views of the routed block: the LEF abstract, or the Liberty model and the parasitics of
# one corner. Each corner runs in a session of its own, with only that corner's libraries loaded,
# so that no view takes another corner's delays.

set top $::env(FLOW_TOP)
set out $::env(HANDOFF_DIR)

if {$::env(HANDOFF_VIEW) eq "lef"} {
  read_db $::env(HANDOFF_DB)

  # Every layer that the block uses is blocked over its whole area, pins aside, so that the chip
  # routes over it on TopMetal2 only.
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)

# Constraints of the functional mode against the built tree. The ports' driving cells are left out
# of this copy, since the model would count them into every arc and the chip drives the ports with
# its own cells.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Parasitics of the corner as the final stage wrote them, with the sign-off's capacitance factor,
# timed from the file that is handed off
file copy -force $::env(HANDOFF_SPEF) $out/${top}_$corner.spef
read_spef -corner $corner $out/${top}_$corner.spef
write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
