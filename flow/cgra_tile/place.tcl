# ============================================================================
# place.tcl : cgra_tile electrical repair and legal placement
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/gplace.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
read_sdc $::env(SDC)

# scan_en is left free in the layout so that its net gets a buffer tree and
# the shift paths are repaired too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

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
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# ----------------------------------------------------------------------------
# Area and threshold mix
# ----------------------------------------------------------------------------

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
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build/place.odb
write_def $build/place.def
