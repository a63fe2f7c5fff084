include = "signoff/shingle_pg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/shingle_pg.v"
def = "build/flow/final/shingle_pg.def"
gds = "build/flow/final/shingle_pg.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the layout; the RTL holds the ports with the
# outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"
