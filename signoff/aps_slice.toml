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
