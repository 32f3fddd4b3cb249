# ============================================================================
# global_place.tcl : cgra_tile global placement and scan chains
# ============================================================================

set build $::env(BUILD)

read_db $build/floorplan.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.70

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/lib/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/gplace.odb
write_def $build/gplace.def
write_verilog $build/gplace.v
