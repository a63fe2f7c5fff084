include = ["signoff/shingle_pg.limits.toml", "signoff/shingle_pg.common.toml", "signoff/shingle_pg.feeds.toml"]
name = "shingle_pg_modulate"
design = "build/modulate/design.json"
patience = 2

# The final revision's copy of the sources and its layout, built by eco/eco.mk
[vars]
flow = "build/modulate/flow"

[files]
synth = "$flow/synth/shingle_pg.v"
def = "$flow/final/shingle_pg.def"
gds = "$flow/final/shingle_pg.gds"

# The drop is an ECO on the base layout, which keeps its outline, pins and grid
[frozen]
start = "build/flow/final/shingle_pg.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the final revision keeps the base outline, pin positions and power grid"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
