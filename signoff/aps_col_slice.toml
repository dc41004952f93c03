include = ["signoff/aps_col_slice.limits.toml", "signoff/slice_common.toml"]
design = "designs/aps_col_slice.json"

[files]
synth = "build/aps_col_slice/synth.v"
def = "build/aps_col_slice/final.def"
gds = "build/aps_col_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aps_slice.sdc"]
vars = { SLICE_LEVEL = "aps_col_slice" }

[[mode]]
name = "shift"
sdc = ["constraints/aps_slice.sdc"]
vars = { SLICE_LEVEL = "aps_col_slice" }

# PORT BUDGETS
# As release 3.0's slice: the top takes 300 ps of each crossing and 620 ps of
# the scan outputs. The minimum input delays are the column top's earliest
# launch into each group at FF, less 6 ps, the same in both modes, and the
# scan inputs come straight from the top's ports with a minimum of 0.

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
input_ns = [0.021, 0.300]

[[timing.port]]
name = "pulse_*"
modes = ["func"]
input_ns = [0.018, 0.300]

[[timing.port]]
name = "rot_*"
modes = ["func"]
input_ns = [0.018, 0.300]

[[timing.port]]
name = "corr_rd_*"
modes = ["func"]
input_ns = [0.018, 0.300]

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
input_ns = [0.021, 0.300]

[[timing.port]]
name = "pulse_*"
modes = ["shift"]
input_ns = [0.018, 0.300]

[[timing.port]]
name = "rot_*"
modes = ["shift"]
input_ns = [0.018, 0.300]

[[timing.port]]
name = "corr_rd_*"
modes = ["shift"]
input_ns = [0.018, 0.300]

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
