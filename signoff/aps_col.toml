include = ["signoff/aps_col.limits.toml", "signoff/aps_col_feeds.toml", "signoff/top_common.toml"]
design = "designs/aps_col.json"

[files]
synth = "build/aps_col/synth.v"
def = "build/aps_col/final.def"
gds = "build/aps_col/final.gds"

# The slice is the module aps_slice of the column slice's own layout, so the check of the levels
# reads that level's sign-off run.
[[macro]]
name = "aps_slice"
lef = "build/aps_col_abstract/aps_slice.lef"
gds = "build/aps_col_slice/final.gds"
lib = { slow = "build/aps_col_abstract/aps_slice_slow.lib", typical = "build/aps_col_abstract/aps_slice_typical.lib", fast = "build/aps_col_abstract/aps_slice_fast.lib" }
report = "build/signoff/aps_col_slice/report.json"
