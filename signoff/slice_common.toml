# PORT BUDGETS
# Every slice port has a register beside its pin and the top has its launch or
# return register beside the slice's port edge. The top takes 300 ps of each
# crossing, which leaves the slice 473 ps inside the 800 ps period less the
# 27 ps setup uncertainty. The scan outputs cross the top to its own scan
# ports, so the top takes 620 ps of them. The minimum input delays are the
# earliest launch into each group at FF over three tops laid out at 800 ps,
# less 6 ps, the same in both modes, and the scan inputs come straight from
# the top's ports with a minimum of 0.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.027, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.023, 0.300]

[[timing.port]]
name = "pulse_*"
modes = ["func"]
input_ns = [0.024, 0.300]

[[timing.port]]
name = "rot_*"
modes = ["func"]
input_ns = [0.019, 0.300]

[[timing.port]]
name = "corr_rd_*"
modes = ["func"]
input_ns = [0.017, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.027, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.023, 0.300]

[[timing.port]]
name = "pulse_*"
modes = ["shift"]
input_ns = [0.024, 0.300]

[[timing.port]]
name = "rot_*"
modes = ["shift"]
input_ns = [0.019, 0.300]

[[timing.port]]
name = "corr_rd_*"
modes = ["shift"]
input_ns = [0.017, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.620]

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
