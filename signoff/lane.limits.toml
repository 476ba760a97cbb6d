kind = "block"
kit = "asap7"
cells = 52000

[limits]
# a lane's own share of the 3% rail budget; the slice grid takes the rest
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# outline at 56% utilization: 14,279 um2 of memories and 8,930 um2 of cells (routed lane at RTL freeze) over a
# 41,444 um2 core, 1.08 um die margin
[[goal]]
figure = "die_area_um2"
max = 42400
