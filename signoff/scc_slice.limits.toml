kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at 50% utilization of the frozen scan netlist: 3,348 um2 of cells at 50% beside
# 10,286 um2 of macros, with the core margin of the frozen floorplan, is about 161.9 x 108.0 um
[[goal]]
figure = "die_area_um2"
max = 17500
