# ============================================================================
# route.tcl : cgra_array global and detailed routing
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/clock.odb
source flow/cgra_array/setup.tcl
source flow/cgra_array/axi_clock.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/cgra_array/sram_budgets.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Any overflow left stops the route here with an error, so that a congested
# placement never reaches detailed routing
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The clk tree's trunks come out faster on their routes than the placement
# estimated, so axi_clk is balanced against it again here
global_route -start_incremental
balance_axi_clock {estimate_parasitics -global_routing}
# Freeing SLVT frees its barred sizes and cells too, so the common list is
# barred again
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 10
source flow/lib/port_buffers.tcl
puts "route: port buffers restored on [restore_port_buffers BUFx2_ASAP7_75t_L]"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
source flow/lib/hold_classes.tcl
report_hold_classes $reports/route_hold_repaired.rpt 10

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
