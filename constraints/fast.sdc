# Functional mode of the faster grade, shingle_pg_fast: the paint clock at 174.24 MHz

# Clocks
create_clock -name clk -period 5.739 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable held low, so that every flop loads its functional data
set_case_analysis 0 [get_ports scan_en]

# Test mode held low, so that the reset synchronizers and clock gates work as in the field
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set paint [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Span input, north
set_input_delay {*}$paint -max 2.5 [get_ports {span_valid span_data[*]}]
set_input_delay {*}$paint -min 0.0 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$paint -max 2.5 [get_ports span_ready]
set_output_delay {*}$paint -min 0.0 [get_ports span_ready]

# Pixel output, south
set_input_delay {*}$paint -max 2.5 [get_ports pix_ready]
set_input_delay {*}$paint -min 0.0 [get_ports pix_ready]
set_output_delay {*}$paint -max 2.5 [get_ports {pix_valid pix_mask[*] pix_data[*]}]
set_output_delay {*}$paint -min 0.0 [get_ports {pix_valid pix_mask[*] pix_data[*]}]

# AXI4 read master, west
set axi_inputs [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$paint -max 3.4 $axi_inputs
set_input_delay {*}$paint -min 0.0 $axi_inputs
set_output_delay {*}$paint -max 3.4 $axi_outputs
set_output_delay {*}$paint -min 0.0 $axi_outputs

# Register ring, east
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 8.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 8.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan ports, north
# Chain 15 runs on the ring clock, every other chain on the paint clock.
set scan_paint_inputs [get_ports scan_en]
set scan_paint_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_paint_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_paint_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$paint -max 2.5 $scan_paint_inputs
set_input_delay {*}$paint -min 0.0 $scan_paint_inputs
set_output_delay {*}$paint -max 2.5 $scan_paint_outputs
set_output_delay {*}$paint -min 0.0 $scan_paint_outputs
set_input_delay {*}$ring -max 2.5 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2.5 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[15]}]

# Crossings between the clocks
# The ring and paint clocks come from unrelated sources. Every path between them ends in a
# two-flop synchronizer or in a register that loads only after a synchronized handshake, so we
# bound the data's travel to less than one paint period and drop the hold check.
set_max_delay 5.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, the synchronizers resolve it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status and handshakes back to the ring pass the same synchronizers, bounded alike.
set_max_delay 5.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning, the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets
# rst_n is asserted asynchronously and released through the paint reset synchronizer, and the
# ring side samples it through a synchronizer of its own. We bound its travel like a crossing.
set_max_delay 5.7 -ignore_clock_latency -from [get_ports rst_n]
# Its release is resolved by the synchronizers, so no hold applies.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is handled like rst_n, through the ring synchronizer and one on the paint side.
set_max_delay 5.7 -ignore_clock_latency -from [get_ports ring_rst_n]
# Its release is resolved by the synchronizers, so no hold applies.
set_false_path -hold -from [get_ports ring_rst_n]

# Premultiplied colour check
# The colour's registers load only on the way into APPLY_CHECK, and the error flag takes the
# comparison in APPLY_START, so the path has two cycles (make fast-multicycle-proof). The
# registers are found by their RTL names among the design's registers, whatever suffix synthesis
# gives them, and a count other than the planned 32 and 1 stops whatever reads these constraints.
proc fast_registers {pattern first last expected} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]" [get_full_name $cell] -> bit] && $bit >= $first && $bit <= $last} {
      lappend found $cell
    }
  }
  if {[llength $found] != $expected} {
    error "fast.sdc: $pattern\[$first:$last\] matched [llength $found] registers, planned $expected"
  }
  return $found
}
set colour_registers [fast_registers {u_config_sync[./]cfg} 1 32 32]
set error_flag [fast_registers {u_config_sync[./]cfg} 0 0 1]
set error_flag_data [get_pins -of_objects $error_flag -filter "lib_pin_name == D"]
if {[llength $error_flag_data] != 1} {
  error "fast.sdc: the error flag has [llength $error_flag_data] data pins, planned 1"
}
set_multicycle_path 2 -setup -from $colour_registers -to $error_flag_data
# The hold check stays at the launching edge.
set_multicycle_path 1 -hold -from $colour_registers -to $error_flag_data
