# ============================================================================
# cgra_array_1000_eco.toml : sign-off configuration of the ECO top at 1,000 MHz
# ============================================================================

include = "signoff/cgra_array_1000.limits.toml"
design  = "designs/cgra_array_1000_eco.json"

[files]
synth = "build/cgra_array_1000_eco/synth/cgra_array.v"
def   = "build/cgra_array_1000_eco/final/cgra_array.def"
gds   = "build/cgra_array_1000_eco/final/cgra_array.gds"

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

# ECO against the routed 1.1 top of the grade
[frozen]
start = "build/cgra_array_1000/final/cgra_array.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The start cells that the change removes (the gates of the old request,
# abort and read-multiplexer logic that the patched netlist replaces) and
# the five new registers on an existing clk leaf, as the ECO stage's record
# (reports/eco_changes.rpt) lists them
except = [
  "_17364_", "_17367_", "_18898_", "_18909_", "_18927_", "_18953_", "_18954_", "_18955_",
  "_18956_", "_18957_", "_18959_", "_18961_", "_18962_", "_18963_", "_18978_", "_18986_",
  "_18992_", "_19003_", "_22149_", "_25144_", "_25145_", "_25675_", "_25676_", "_25677_",
  "_25720_", "_25721_", "rebuffer1404", "rebuffer2152", "rebuffer2154", "hold7813",
  "u_mbist.completed$_DFF_P_", "u_mbist.cpu_pending$_DFFE_PP_", "u_mbist.run_by_cpu$_DFFE_PP_",
  "u_registers.irq_enable[3]$_DFFE_PP_", "u_registers.irq_status[3]$_DFF_P_"
]
reason = "the ECO replaces the MBIST request and abort logic and the register read multiplexer, and its five new registers join an existing leaf of the clk tree"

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
reason = "lockup latches of the scan chains, one before each tile's scan_in and one where a chain leaves axi_clk flops"

# Supply bumps stand on a 50 um pitch, VDD and VSS alternating in both
# directions. Each bump feeds its net at the M9 straps under its 16 um pad,
# at the bump's height.
[power]
# Power window: the sustained covariance jobs, as the workload run prints
# them; the specification bounds the activity for power by this window
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"
sources.VDD = [
  ["M9",  22.490,  31.920], ["M9",  27.490,  31.920], ["M9",  32.490,  31.920], ["M9", 122.490,  31.920],
  ["M9", 127.490,  31.920], ["M9", 132.490,  31.920], ["M9", 222.490,  31.920], ["M9", 227.490,  31.920],
  ["M9", 232.490,  31.920], ["M9", 322.490,  31.920], ["M9", 327.490,  31.920], ["M9", 332.490,  31.920],
  ["M9",  72.490,  81.920], ["M9",  77.490,  81.920], ["M9",  82.490,  81.920], ["M9", 172.490,  81.920],
  ["M9", 177.490,  81.920], ["M9", 182.490,  81.920], ["M9", 272.490,  81.920], ["M9", 277.490,  81.920],
  ["M9", 282.490,  81.920], ["M9",  22.490, 131.920], ["M9",  27.490, 131.920], ["M9",  32.490, 131.920],
  ["M9", 122.490, 131.920], ["M9", 127.490, 131.920], ["M9", 132.490, 131.920], ["M9", 222.490, 131.920],
  ["M9", 227.490, 131.920], ["M9", 232.490, 131.920], ["M9", 322.490, 131.920], ["M9", 327.490, 131.920],
  ["M9", 332.490, 131.920], ["M9",  72.490, 181.920], ["M9",  77.490, 181.920], ["M9",  82.490, 181.920],
  ["M9", 172.490, 181.920], ["M9", 177.490, 181.920], ["M9", 182.490, 181.920], ["M9", 272.490, 181.920],
  ["M9", 277.490, 181.920], ["M9", 282.490, 181.920]
]
sources.VSS = [
  ["M9",  74.990,  31.920], ["M9",  79.990,  31.920], ["M9",  84.990,  31.920], ["M9", 174.990,  31.920],
  ["M9", 179.990,  31.920], ["M9", 184.990,  31.920], ["M9", 274.990,  31.920], ["M9", 279.990,  31.920],
  ["M9", 284.990,  31.920], ["M9",  24.990,  81.920], ["M9",  29.990,  81.920], ["M9",  34.990,  81.920],
  ["M9", 124.990,  81.920], ["M9", 129.990,  81.920], ["M9", 134.990,  81.920], ["M9", 224.990,  81.920],
  ["M9", 229.990,  81.920], ["M9", 234.990,  81.920], ["M9", 324.990,  81.920], ["M9", 329.990,  81.920],
  ["M9", 334.990,  81.920], ["M9",  74.990, 131.920], ["M9",  79.990, 131.920], ["M9",  84.990, 131.920],
  ["M9", 174.990, 131.920], ["M9", 179.990, 131.920], ["M9", 184.990, 131.920], ["M9", 274.990, 131.920],
  ["M9", 279.990, 131.920], ["M9", 284.990, 131.920], ["M9",  24.990, 181.920], ["M9",  29.990, 181.920],
  ["M9",  34.990, 181.920], ["M9", 124.990, 181.920], ["M9", 129.990, 181.920], ["M9", 134.990, 181.920],
  ["M9", 224.990, 181.920], ["M9", 229.990, 181.920], ["M9", 234.990, 181.920], ["M9", 324.990, 181.920],
  ["M9", 329.990, 181.920], ["M9", 334.990, 181.920]
]

# Port budgets in the modes that the locked limits leave out
[[timing.port]]
name   = ["clk", "axi_clk", "jtag_tck", "rst_n", "axi_rst_n", "jtag_trst_n"]
driver = "BUFx2_ASAP7_75t_R"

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

# Targets of the ECO
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

# Release 1.3 lowers power at 900 MHz and raises it at no level: at most this
# configuration's power at the sustained window on the release 1.2
# databases (run R25)
[[goal]]
figure = "power_mw"
max    = 153.896

