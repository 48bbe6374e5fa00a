include = "signoff/aod.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aod.v"
def = "build/flow/results/asap7/aod/base/6_final.def"
gds = "build/flow/results/asap7/aod/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aod_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"
