# Scratch sign-off of the trial of the spares: the trial layout against the
# release 1.2 database, of which it may change metal and vias only.
include = "signoff/aod.limits.toml"
design = "eco/design.json"

[vars]
results = "build/flow/results/asap7/aod/trial"
release = "build/flow/results/asap7/aod/spare"

[files]
synth = "build/eco/synth/aod.v"
def = "$results/6_final.def"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/aod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aod_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
