# Scan shift mode of the faster grade, shingle_pg_fast, with its crossing bound of 5.7 ns

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable held high, so that every flop loads from its chain
set_case_analysis 1 [get_ports scan_en]

# Test mode held high, so that the reset ports reach the flops directly and the clock gates stay open
set_case_analysis 1 [get_ports test_mode]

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

# Ports by clock
# The tester drives every port against the clock of the logic behind it, so the ring ports and
# chain 15 go with the ring clock. The resets stay asynchronous, as in functional mode.
set paint_inputs {}
set paint_outputs {}
set ring_inputs {}
set ring_outputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk ring_clk rst_n ring_rst_n}} {
    continue
  } elseif {[regexp {^(ring_|scan_in\[15\])} $name]} {
    lappend ring_inputs $port
  } else {
    lappend paint_inputs $port
  }
}
foreach port [all_outputs] {
  if {[regexp {^(ring_|scan_out\[15\])} [get_name $port]]} {
    lappend ring_outputs $port
  } else {
    lappend paint_outputs $port
  }
}
set_input_delay {*}$paint -max 10.0 $paint_inputs
set_input_delay {*}$paint -min 0.0 $paint_inputs
set_output_delay {*}$paint -max 10.0 $paint_outputs
set_output_delay {*}$paint -min 0.0 $paint_outputs
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Crossings between the clocks
# No chain mixes the clocks, so only functional paths cross, and shift ignores their data. They
# keep the functional bound so that the layout is timed alike in both modes.
set_max_delay 5.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two trees differ in depth, and a hold check across them would pad paths that shift never uses.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Paint to ring paths are bounded alike, for the same reason.
set_max_delay 5.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two trees differ in depth, and a hold check across them would pad paths that shift never uses.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets
# With test mode high, rst_n reaches every paint flop directly and ring_rst_n every ring flop. The
# tester holds both high during shift, so we bound them as asynchronous inputs like in functional mode.
set_max_delay 5.7 -ignore_clock_latency -from [get_ports rst_n]
# A reset port changes only while the clocks are stopped, so no hold applies.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is bounded like rst_n.
set_max_delay 5.7 -ignore_clock_latency -from [get_ports ring_rst_n]
# A reset port changes only while the clocks are stopped, so no hold applies.
set_false_path -hold -from [get_ports ring_rst_n]
