# Shingle-PG pattern paint generator, faster speed grade: the specification's limits.
# The paint clock is 174.24 MHz, 1.76 times the 99 MHz pixel clock from the same PLL,
# in the base outline and pins. Every other limit is the base revision's. The size
# check allows 1.5 times the figure below, a ceiling of 210,000 cells.
kind = "block"
kit = "ihp-sg13g2"
cells = 140000

[timing]
max_delay_ns = 5.7

# Paint clock 174.24 MHz, ring clock 50 MHz, scan shift 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.739
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Functional port budgets, counted from the mean clock arrival.
[[timing.port]]
name = ["span_*", "pix_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in functional mode, held like their neighbours.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift: every timed port against the 25 MHz tester clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_hit_pixels_per_cycle"
min = 3.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 20

# The base revision's outline of 3,872.6 x 782.5 um, which this grade keeps.
[[goal]]
figure = "die_area_um2"
max = 3031000
