# Power grid: Metal1 rails, Metal5 and TopMetal1 stripes, the banks joined on Metal5

source [file join [file dirname [info script]] setup.tcl]

# Supply nets
# Each bank has three supply pins, of which VDD! (periphery) and VDDARRAY! (cells) both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 stripes carry the block's supply pins, where the chip's TopMetal2 straps will land.
# The rails rise to them by stacked vias. Metal5 runs parallel to the rails and would block those
# stacks wherever a stripe of the other net lies above, so Metal5 carries supply only over banks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 90.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid
# The banks' supply pins are upright Metal4 strips, VDD! over the lower third of the bank and
# VDDARRAY! over the rest. Metal5 stripes at a pitch of 20 um cross both parts in either
# orientation and rise to the TopMetal1 stripes above.
define_pdn_grid -name banks -macro -cells $::env(SRAM_CELL) -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

save_stage 2_pdn
