# ============================================================================
# cgra_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/cgra_tile.limits.toml"
design  = "designs/cgra_tile.json"

[files]
synth = "build/cgra_tile/synth/cgra_tile.v"
def   = "build/cgra_tile/final/cgra_tile.def"
gds   = "build/cgra_tile/final/cgra_tile.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cgra_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgra_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cgra_tile/capture.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"
