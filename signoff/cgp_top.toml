include = "signoff/cgp_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
quadrant = "build/cgp_quadrant"
build = "build/cgp_top"

[files]
synth = "$build/synth/cgp_top.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# macros

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "cgp_quadrant"
lef = "$quadrant/views/cgp_quadrant.lef"
gds = "$quadrant/layout/final.gds"
lib = { slow = "$quadrant/views/cgp_quadrant_slow.lib", typical = "$quadrant/views/cgp_quadrant_typical.lib", fast = "$quadrant/views/cgp_quadrant_fast.lib" }

# modes

[[mode]]
name = "func"
sdc = ["constraints/cgp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cgp_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cgp_top/mbist.sdc"]

# port budgets in the modes that the locked limits leave out, equal to those of
# the same ports in the other modes

[[timing.port]]
name = ["trace*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# crossings

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift", "capture"]
reason = "test_mode passes the reset pins around their synchronizers, and the tester moves them only while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "outside pins, asserted at any time and released through cgp_reset_sync in each clock domain; in shift and capture test_mode passes them around the synchronizers"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "outside pin, asserted at any time and released through the TAP's cgp_reset_sync, which has no test bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request*", "u_tap.start_acknowledge*", "u_tap.status_request*", "u_tap.status_acknowledge*"]
reason = "request and acknowledge of the TAP's two handshakes between tck and clk, each into a two-stage cgp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_hold*"]
reason = "the BIST status word stands still in clk while the acknowledge synchronizer lets tck load it"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_chain*_entry", "scan_lockup_chain*_domain*"]
reason = "lockup latches of the scan chains, where a chain comes out of a partition and where it changes between clk and aclk"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot*", "s_axil_arprot*", "s_axil_wstrb*"]
reason = "every AXI4-Lite access is a full word, so bits 1:0 of the address, the byte strobes and the protection inputs are ignored (doc/interface.rst, register access)"

[[allow]]
what = "unread_input"
names = ["trace*_data[7]", "trace*_data[8]", "trace*_data[9]", "trace*_data[10]", "trace*_data[11]", "trace*_data[12]", "trace*_data[13]", "trace*_data[14]", "trace*_data[15]"]
reason = "bits 15:7 of the link word are reserved and ignored (doc/interface.rst, link word)"
