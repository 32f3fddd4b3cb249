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

# Port budgets of the hardened tile: the first entry that matches binds
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Tile-to-tile links: 550 ps inside the receiving tile, 250 ps out of the
# sending one, and minimum delays below zero so the tile pads its own hold
[[timing.port]]
name      = ["chain_in_*", "nbr_in_*", "chain_out_*", "nbr_out_*"]
input_ns  = [-0.03, 0.531]
output_ns = [-0.03, 0.831]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 25.0

# South edge: registers in the central row, half a cycle each way
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch before scan_out, so the next level's first flop can take the bit half a cycle later"

[[allow]]
what   = "unread_input"
names  = ["issue_mode[1]", "test_mode"]
reason = "each term carries its partial index and round bits, so the tile needs no job tag; the tile's reset arrives registered from the top, so test mode has nothing to bypass here; both ports are kept for the planned pin list"

[power]
# The tile's power is that of g_tile[7], the tail of the sum chain and the
# copy with the most chain traffic (bench instance in the design file).
# Power window: the sustained covariance jobs, as the workload run prints
# them; the specification bounds the activity for power by this window
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"

# Power rises at no level against release 1.3: at most this configuration's
# power at the sustained window in run R29
[[goal]]
figure = "power_mw"
max    = 10.492

# Outline of release 1.4: 260 rows of the gated tile, a 72.36 um square die
[[goal]]
figure = "die_area_um2"
max    = 5236.0
