# ============================================================================
# clock.tcl : cgra_array clock trees, first pass
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/place.odb
source flow/cgra_array/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at the M2 and M3 average. The trunks run
# on M5, whose resistance is less than half of that.
set_wire_rc -clock -layer M5

# The tiles' clock pins count with the insertion delay of their timing
# views, so that tile registers and top registers are balanced.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

set_propagated_clock [all_clocks]

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/clock.odb
write_def $build/clock.def
