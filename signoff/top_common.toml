patience = 4

[[mode]]
name = "func"
sdc = ["constraints/aps.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aps.sdc"]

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

# SCAN INPUTS IN THE FUNC MODE
# The func mode takes scan_in's setup off, which makes it an asynchronous input there. At this
# level it reaches only the slices' scan_in pins, and inside each slice only SI pins, which
# scan_en low deselects.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan_in is not read in the func mode: every SI pin is deselected by scan_en low, as the equivalence proofs of both levels show with scan_en held at 0 against RTL that never reads scan_in"

# SIMULATION MODELS
# Every size of the kit's clock gate is simulated by the project's model, which enrols each
# instance with the testbench, so that the testbench can check every gate in scan shift.
[sim]
models = ["models/ICGx1_ASAP7_75t_L.v", "models/ICG_ASAP7_75t.sv"]
