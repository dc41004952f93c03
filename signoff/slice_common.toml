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
reason = "the scan chains are stitched after placement, so the RTL has the scan ports unconnected"

# SIMULATION MODELS
# Every size of the kit's clock gate is simulated by the project's model, which enrols each
# instance with the testbench, so that the testbench can check every gate in scan shift.
[sim]
models = ["models/ICGx1_ASAP7_75t_L.v", "models/ICG_ASAP7_75t.sv"]
