include = ["signoff/shingle_pg_single.limits.toml", "signoff/shingle_pg.common.toml", "signoff/shingle_pg_single.feeds.toml"]
name = "shingle_pg_single"
design = "$build/design.json"
patience = 2

# The derivative's copy of the sources and its layout, built by flow/single.mk
[vars]
build = "build/single"
flow = "build/single/flow"

[files]
synth = "$flow/synth/shingle_pg.v"
def = "$flow/final/shingle_pg.def"
gds = "$flow/final/shingle_pg.gds"

# Modes
# The premultiplied colour check adds a two-cycle path, which constraints/single.sdc gives.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/single.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
