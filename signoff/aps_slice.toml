include = ["signoff/aps_slice.limits.toml", "signoff/slice_common.toml"]
design = "designs/aps_slice.json"

[files]
synth = "build/aps_slice/synth.v"
def = "build/aps_slice/final.def"
gds = "build/aps_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aps_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps_slice.sdc"]
