include = ["signoff/shingle_pg.limits.toml", "signoff/shingle_pg.common.toml", "signoff/shingle_pg.feeds.toml"]
name = "shingle_pg_modulate_status"
design = "$build/design.json"
patience = 2

# The status change's copy of the sources and its layout, built by eco/status.mk on the metal
# revision's final layout
[vars]
build = "build/status"
flow = "build/status/flow"
start = "build/metal/flow/final/shingle_pg.def"

[files]
synth = "$flow/synth/shingle_pg.v"
def = "$flow/final/shingle_pg.def"
gds = "$flow/final/shingle_pg.gds"

# The change is wired into spare cells of the metal revision's routed layout, flops among them,
# so every cell stays where it is and only the lower metal masks change.
[frozen]
start = "$start"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "revision shingle_pg_modulate_status changes only Metal1 to Metal4 and their vias of the metal revision"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/metal.sdc", "constraints/status.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
