# Release 1.3: the routed top of release 1.2 with the status clear made write-one-to-clear by
# rewiring spare cells. The sources are release 1.2's with the patches of eco/ applied.
include = ["signoff/aps.limits.toml", "signoff/aps_feeds.toml"]
design = "designs/aps_eco.json"
patience = 4

[files]
synth = "build/aps_eco/synth.v"
def = "build/aps_eco/final.def"
gds = "build/aps_eco/final.gds"

# A metal-only change: the cells, their places, the ports, pins, outline and clock tree of
# release 1.2 stay, and so do the wires and vias of every layer that the change does not route
# on. The change routes on M2 to M5, with the vias between them and the pins on M1.
[frozen]
start = "build/aps/final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 is a metal-only change of release 1.2, routed on M2 to M5"

[[mode]]
name = "func"
sdc = ["constraints/aps.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps.sdc"]

[[macro]]
name = "aps_slice"
lef = "build/aps_abstract/aps_slice.lef"
gds = "build/aps_slice/final.gds"
lib = { slow = "build/aps_abstract/aps_slice_slow.lib", typical = "build/aps_abstract/aps_slice_typical.lib", fast = "build/aps_abstract/aps_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after placement, so the RTL leaves its own four chains unconnected"

# SIMULATION MODELS
# Every size of the kit's clock gate is simulated by the project's model, which enrols each
# instance with the testbench, so that the testbench can check every gate in scan shift.
[sim]
models = ["models/ICGx1_ASAP7_75t_L.v", "models/ICG_ASAP7_75t.sv"]
