# cells is a ceiling at twice the top level's own estimate of 30,000.
# static drop is 3% at 1.25 times the heavier load, so 2.4% at the workload's
# own power, of which the top takes 1.8% and each partition 0.6%.
# the workload run prints "FIGURE events_per_kcycle N", the events accepted on
# all four links per 1,000 clk cycles, and the BIST run "FIGURE bist_cycles N",
# the clk cycles from BIST start to done.

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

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

[[timing.clock]]
name = "aclk"
modes = ["func", "capture", "mbist"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "trace*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tdo*"
modes = ["func", "shift", "capture", "mbist"]
output_pct = [0, 40]
against = "pin"

[[goal]]
figure = "bench_events_per_kcycle"
min = 3960

[[goal]]
figure = "bench_bist_cycles"
max = 10000

# outline at RTL freeze: four partitions, the 70.4 um spine and 9.72 um channels
# give a die of 456.624 x 429.84 um
[[goal]]
figure = "die_area_um2"
max = 196276
