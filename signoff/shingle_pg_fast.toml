include = ["signoff/shingle_pg_fast.limits.toml", "signoff/shingle_pg.common.toml", "signoff/shingle_pg.feeds.toml"]
name = "shingle_pg_fast"
design = "$build/design.json"
patience = 2

# The faster grade's copy of the sources and its layout, built by eco/fast.mk
[vars]
build = "build/fast"
flow = "build/fast/flow"

[files]
synth = "$flow/synth/shingle_pg.v"
def = "$flow/final/shingle_pg.def"
gds = "$flow/final/shingle_pg.gds"

# The grade drops into the base's slot of the chip, so it keeps the base outline, pins and grid
[frozen]
start = "build/flow/final/shingle_pg.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the faster grade keeps the base outline, pin positions and order, and power grid"

# Modes
# The premultiplied colour check's two-cycle path is in constraints/fast.sdc.
[[mode]]
name = "func"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast_shift.sdc"]
