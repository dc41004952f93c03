kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram_256x128 = 2.0, fakeregfile_32x46 = 0.4 }

# Column derivative of release 3.0: functional clock at its 1.25 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Column slice: the slice's cells and memories at 56% utilisation, ports on the edge facing the spine
[[goal]]
figure = "die_area_um2"
max = 11450
