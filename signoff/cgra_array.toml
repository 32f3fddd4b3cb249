# ============================================================================
# cgra_array.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/cgra_array.limits.toml"
design  = "design.json"

[files]
synth = "build/cgra_array/synth/cgra_array.v"
def   = "build/cgra_array/final/cgra_array.def"
gds   = "build/cgra_array/final/cgra_array.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cgra_array/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgra_array/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cgra_array/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cgra_array/mbist.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

# The tile's views are estimates from its placed database until it is routed
[[macro]]
name = "cgra_tile"
lef  = "build/cgra_tile/views/cgra_tile.lef"
lib  = { slow = "build/cgra_tile/views/cgra_tile.slow.lib", fast = "build/cgra_tile/views/cgra_tile.fast.lib", typical = "build/cgra_tile/views/cgra_tile.typical.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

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
