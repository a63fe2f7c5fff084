include = ["signoff/shingle_pg.limits.toml", "signoff/shingle_pg.common.toml", "signoff/shingle_pg.feeds.toml"]
design = "design.json"
patience = 2

# Layout build of the block; a trial layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/shingle_pg.v"
def = "$flow/final/shingle_pg.def"
gds = "$flow/final/shingle_pg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
