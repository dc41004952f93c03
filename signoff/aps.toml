include = ["signoff/aps.limits.toml", "signoff/aps_feeds.toml", "signoff/top_common.toml"]
design = "designs/aps.json"

[files]
synth = "build/aps/synth.v"
def = "build/aps/final.def"
gds = "build/aps/final.gds"

[[macro]]
name = "aps_slice"
lef = "build/aps_abstract/aps_slice.lef"
gds = "build/aps_slice/final.gds"
lib = { slow = "build/aps_abstract/aps_slice_slow.lib", typical = "build/aps_abstract/aps_slice_typical.lib", fast = "build/aps_abstract/aps_slice_fast.lib" }
