# ============================================================================
# cgra_array_1000.toml : sign-off configuration of the top level at 1,000 MHz
# ============================================================================

include = "signoff/cgra_array_1000.limits.toml"
design  = "designs/cgra_array_1000.json"

[files]
synth = "build/cgra_array_1000/synth/cgra_array.v"
def   = "build/cgra_array_1000/final/cgra_array.def"
gds   = "build/cgra_array_1000/final/cgra_array.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cgra_array_1000/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgra_array_1000/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cgra_array_1000/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cgra_array_1000/mbist.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

# The tile's views and layout come from its routed database
[[macro]]
name = "cgra_tile"
lef  = "build/cgra_tile_1000/views/cgra_tile.lef"
gds  = "build/cgra_tile_1000/final/cgra_tile.gds"
lib  = { slow = "build/cgra_tile_1000/views/cgra_tile.slow.lib", fast = "build/cgra_tile_1000/views/cgra_tile.fast.lib", typical = "build/cgra_tile_1000/views/cgra_tile.typical.lib" }
report = "build/signoff/cgra_tile_1000/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request", "u_mbist.busy", "u_mbist.done"]
reason = "two-flop synchronizers: the MBIST request level into clk, and MBIST busy and done into jtag_tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail"]
reason = "the fail flags are held stable from the end of a run, and the TAP captures them only while its synchronized done is 1"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func", "mbist"]
reason = "the core reset enters clk through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_axi_reset.stage1"]
modes  = ["func", "mbist"]
reason = "the AXI reset enters axi_clk through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the synchronous resets directly and holds them between capture pulses"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "asynchronous TAP reset on the TAP's own flops, as IEEE 1149.1 requires; TMS is held high while it is released, so the controller stays in Test-Logic-Reset"

# Ports that the register map ignores
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers are 32 bits wide, so the byte offset addr[1:0] is ignored, and the slave grants every protection level"

# Lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one where each chain that passes axi_clk flops leaves them for the clk flops"

# Supply bumps stand on a 50 um pitch, VDD and VSS alternating in both
# directions. Each bump feeds its net at the M9 straps under its 16 um pad,
# at the bump's height. The two source lists are generated from the grid
# stage's points by scripts/power_sources.py (make power-sources-write).
[power]
# Power window: the sustained covariance jobs, as the workload run prints
# them; the specification bounds the activity for power by this window
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"
sources.VDD = [
  ["M9",  17.090,  29.220], ["M9",  22.090,  29.220], ["M9",  27.090,  29.220], ["M9", 117.090,  29.220],
  ["M9", 122.090,  29.220], ["M9", 127.090,  29.220], ["M9", 217.090,  29.220], ["M9", 222.090,  29.220],
  ["M9", 227.090,  29.220], ["M9", 317.090,  29.220], ["M9", 322.090,  29.220], ["M9", 327.090,  29.220],
  ["M9",  67.090,  79.220], ["M9",  72.090,  79.220], ["M9",  77.090,  79.220], ["M9", 167.090,  79.220],
  ["M9", 172.090,  79.220], ["M9", 177.090,  79.220], ["M9", 267.090,  79.220], ["M9", 272.090,  79.220],
  ["M9", 277.090,  79.220], ["M9",  17.090, 129.220], ["M9",  22.090, 129.220], ["M9",  27.090, 129.220],
  ["M9", 117.090, 129.220], ["M9", 122.090, 129.220], ["M9", 127.090, 129.220], ["M9", 217.090, 129.220],
  ["M9", 222.090, 129.220], ["M9", 227.090, 129.220], ["M9", 317.090, 129.220], ["M9", 322.090, 129.220],
  ["M9", 327.090, 129.220], ["M9",  67.090, 179.220], ["M9",  72.090, 179.220], ["M9",  77.090, 179.220],
  ["M9", 167.090, 179.220], ["M9", 172.090, 179.220], ["M9", 177.090, 179.220], ["M9", 267.090, 179.220],
  ["M9", 272.090, 179.220], ["M9", 277.090, 179.220]
]
sources.VSS = [
  ["M9",  69.590,  29.220], ["M9",  74.590,  29.220], ["M9",  79.590,  29.220], ["M9", 169.590,  29.220],
  ["M9", 174.590,  29.220], ["M9", 179.590,  29.220], ["M9", 269.590,  29.220], ["M9", 274.590,  29.220],
  ["M9", 279.590,  29.220], ["M9",  19.590,  79.220], ["M9",  24.590,  79.220], ["M9",  29.590,  79.220],
  ["M9", 119.590,  79.220], ["M9", 124.590,  79.220], ["M9", 129.590,  79.220], ["M9", 219.590,  79.220],
  ["M9", 224.590,  79.220], ["M9", 229.590,  79.220], ["M9", 319.590,  79.220], ["M9", 324.590,  79.220],
  ["M9", 329.590,  79.220], ["M9",  69.590, 129.220], ["M9",  74.590, 129.220], ["M9",  79.590, 129.220],
  ["M9", 169.590, 129.220], ["M9", 174.590, 129.220], ["M9", 179.590, 129.220], ["M9", 269.590, 129.220],
  ["M9", 274.590, 129.220], ["M9", 279.590, 129.220], ["M9",  19.590, 179.220], ["M9",  24.590, 179.220],
  ["M9",  29.590, 179.220], ["M9", 119.590, 179.220], ["M9", 124.590, 179.220], ["M9", 129.590, 179.220],
  ["M9", 219.590, 179.220], ["M9", 224.590, 179.220], ["M9", 229.590, 179.220], ["M9", 319.590, 179.220],
  ["M9", 324.590, 179.220], ["M9", 329.590, 179.220]
]

# Port budgets in the modes that the locked limits leave out
[[timing.port]]
name   = ["clk", "axi_clk", "jtag_tck", "rst_n", "axi_rst_n", "jtag_trst_n"]
driver = "BUFx2_ASAP7_75t_R"

# In shift scan_en is free at its port and held on the scan flops, so its
# port reaches the clock gates' test enables with the budget of scan_in
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "load_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_rdata*", "axi_rresp*", "axi_rvalid", "axi_rready", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Power rises at no level against release 1.3: at most this configuration's
# power at the sustained window in run R29
[[goal]]
figure = "power_mw"
max    = 151.478

# Outline of release 1.4, derived from the 72.36 um tile: 346.68 x 208.44 um
[[goal]]
figure = "die_area_um2"
max    = 72262.0
