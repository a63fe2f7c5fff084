# Shingle-PG pattern paint generator, single-lane derivative: the specification's limits.
# One lane, as the lane count's accepted range allows, at the base revision's clocks and
# port budgets. The planned size is 63,000 cells (one lane takes about 40% off the
# three-lane plan of 105,000), an estimate until its first synthesis. The size check
# allows 1.5 times the figure below, so the ceiling is 126,000 cells, twice the plan.
kind = "block"
kit = "ihp-sg13g2"
cells = 84000

[timing]
max_delay_ns = 6.3

# Paint clock 158.4 MHz, ring clock 50 MHz, scan shift 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.313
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
min = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 20

# The smaller controller's slot for this block: at most 1.8 mm2. The outline inside it is
# sized from the derivative's own netlist at 60% utilization.
[[goal]]
figure = "die_area_um2"
max = 1800000
