# ============================================================================
# finish.tcl : cgra_array fill, final database, netlist and timing
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports
set final   $build/final

read_db $build/route.odb
source flow/cgra_array/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers only, as decap cells over the routed M1 and M2 could break spacing
# to the wires there. Both flavors are given so that each gap matches the
# threshold voltage beside it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database, layout and netlist
# ----------------------------------------------------------------------------

file mkdir $final
write_db $build/final.odb
write_def $final/cgra_array.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/cgra_array.v

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports/final_drc.rpt

# ----------------------------------------------------------------------------
# Parasitics and timing at both corners
# ----------------------------------------------------------------------------

# The flow keeps scan_en and test_mode free, as in the earlier stages, so
# that both values of each are timed here
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/cgra_array.spef
read_spef $final/cgra_array.spef

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/final_hold_$corner.rpt
  puts [format "final: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
source flow/cgra_array/clock_report.tcl

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $fill_cells || $name eq $tap_cell} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "final: %d cells, %d SLVT (%.1f%%), %.1f um2, %.1f%% of the rows" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * $cell_area / $row_area}]]
