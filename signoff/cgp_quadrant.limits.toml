# cells is a ceiling at twice the partition's estimate of 65,000.
# static drop is 3% at 1.25 times the heavier load, so 2.4% at the workload's
# own power, of which the partition takes 0.6% and the top 1.8%.

kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.8 }

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 63% utilization gives a die of 190.944 x 207.36 um
[[goal]]
figure = "die_area_um2"
max = 39595
