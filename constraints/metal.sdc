# Revision shingle_pg_modulate_metal: constraints beyond constraints/func.sdc

# Premultiplied colour check
# The colour's registers load only on the way into APPLY_CHECK, and the error flag takes the
# comparison in APPLY_START, so the path has two cycles. The proof is make metal-multicycle-proof.
set colour_registers {}
for {set bit 1} {$bit <= 32} {incr bit} {
  lappend colour_registers "u_config_sync.cfg\[$bit\]\$_DFFE_PP_"
}
set error_flag_data [get_pins {u_config_sync.cfg[0]$_DFFE_PP_/D}]
set_multicycle_path 2 -setup -from [get_cells $colour_registers] -to $error_flag_data
# The hold check stays at the launching edge.
set_multicycle_path 1 -hold -from [get_cells $colour_registers] -to $error_flag_data
