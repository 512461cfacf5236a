include = "signoff/cgp_quadrant.limits.toml"
design = "designs/cgp_quadrant.json"

[vars]
build = "build/cgp_quadrant"

[files]
synth = "$build/synth/cgp_quadrant.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# macros

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/cgp_quadrant/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgp_quadrant/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cgp_quadrant/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cgp_quadrant/mbist.sdc"]

# port budgets, from the mean clock arrival at the partition's registers, as constraints/cgp_quadrant/ports.sdc sets them

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "event_*", "record_clear", "stack_clear", "access_*", "bist_*", "idle", "clear_busy", "*_pulse"]
input_ns = [-0.035, 0.250]
output_ns = [0.0, 0.200]

# scan_out leaves through a falling-edge lockup latch, and the top's lockup latch takes it in the same low phase
[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 25]

# while shifting, scan_en arrives through the top's delay chain and its route across the die
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.150, 3.150]

[[timing.port]]
name = ["scan_en"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]

# scan_in is held back at the top by delay cells beside its pins
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.115, 2.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [-5, 50]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_chain*_exit"]
reason = "the lockup latch that ends each scan chain at the partition edge, open in the low phase of clk"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes test_mode with the other scan ports, but its clock gates are enabled by scan_en and it has no reset synchronizer, so nothing in it reads the pin"
