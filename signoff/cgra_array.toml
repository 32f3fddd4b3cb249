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

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"
