# ============================================================================
# clock.tcl : cgra_tile clock tree and timing repair
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/place.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, the M2 and M3 average. The
# tree runs on M5, at less than half of that.
set_wire_rc -clock -layer M5

# The two FMA clock gates sit in the tree and their branches are balanced
# against the free registers. Without a skew bound the builder trades skew
# for slack, which the top cannot see through the tile's timing view.
#
# Four in ten of the tile's sustained power is its registers' clock pins and
# the tree that drives them (run R25). The leaves drive clusters of up to 32
# registers within 40 um, from BUFx4 cells, in place of some 22 from BUFx8.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 32 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -max_skew 25

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired in LVT first. SLVT is freed only where that leaves ends
# failing, and is barred again for hold repair, so that its buffers are LVT.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < $setup_margin} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $slvt_cells
}

# Flat timing across the array reads hold inside a tile 4 to 6 ps worse
# than the tile alone, so hold is repaired to 10 ps at both corners.
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 > $reports/clock_latency_$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/clock_skew_$corner.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $reports/clock_skew_$corner.rpt
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/clock_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_design_area

set block [ord::get_db_block]
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "clock: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/clock.odb
write_def $build/clock.def
