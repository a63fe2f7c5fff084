include = ["signoff/shingle_pg.limits.toml", "signoff/shingle_pg.common.toml", "signoff/shingle_pg.feeds.toml"]
name = "shingle_pg_idle"
design = "build/idle/design.json"
patience = 2

# Revision 1.1's copy of the sources and its layout, built by eco/idle.mk
[vars]
flow = "build/idle/flow"

[files]
synth = "$flow/synth/shingle_pg.v"
def = "$flow/final/shingle_pg.def"
gds = "$flow/final/shingle_pg.gds"

# The fix is an ECO on the base's routed database, which keeps every base cell in place
[frozen]
start = "build/flow/final/shingle_pg.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
# The fix's two new registers hang on the nearest leaves of the base tree, whose buffers stay.
# The base's repair buffer rebuffer8646 fed only the IDLE term's pin that the fix's new logic now
# drives, so the update removes it.
except = ["u_config_sync.output_idle_q$_DFF_P_", "u_group_control.output_idle$_DFF_PP1_", "rebuffer8646"]
reason = "revision 1.1 adds cells and nets only where the IDLE fix needs them, its two new registers join existing clock leaves, and the one base buffer whose only load the fix takes over is removed"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
