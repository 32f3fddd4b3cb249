# ============================================================================
# place.tcl : cgra_array global placement, repair and legal placement
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/scan.odb
source flow/cgra_array/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
read_sdc $::env(SDC)

# scan_en and test_mode are left free in the layout so that their nets get
# buffer trees and the shift paths are repaired too. Sign-off holds them in
# each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/cgra_array/sram_budgets.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The top's own logic fills about a quarter of its rows. A target density
# well above that keeps each unit together beside the pins it serves.
global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location once the flops have their places. The
# latches start on their last flop and are legalized with the rest.
source flow/lib/scan_stitch_top.tcl

write_db $build/gplace.odb
write_def $build/gplace.def

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

report_design_area

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set taps  0
set slvt  0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set die [$block getDieArea]
puts [format "place: %d cells and %d taps, %d SLVT (%.1f%%)" $cells $taps $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "place: die %.3f x %.3f um, utilization %.1f%% of %.1f um2 of rows" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {100.0 * $cell_area / $row_area}] $row_area]

write_db $build/place.odb
write_def $build/place.def
