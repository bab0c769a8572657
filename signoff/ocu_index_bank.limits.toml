# index bank partition: targets from the requirements
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# outline at RTL freeze 2, sized from the starting utilization of the requirements
# (13,634 cells of 2,809 um2 and five macros of 7,022 um2 at 52%, 180.576 x 104.760 um)
[[goal]]
figure = "die_area_um2"
max = 18920
