# ============================================================================
# route.tcl : cgra_tile global and detailed routing
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/clock.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route stops here with an error if any overflow is left, so that a
# congested placement never reaches detailed routing.
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# LVT first, SLVT only for ends that still fail
global_route -start_incremental
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < $setup_margin} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] \
  -verbose 1

# ASAP7's technology LEF carries no antenna rules, so this count is zero by
# construction and is kept only as a record.
check_antennas -report_file $reports/route_antenna.rpt
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
