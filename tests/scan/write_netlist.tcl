# Verilog netlist of the routed layout, with its stitched scan chains

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SCAN_DEF)

# Fillers, decaps and antenna diodes carry no function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(SCAN_NETLIST)
