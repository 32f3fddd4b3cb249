# ============================================================================
# finish.tcl : cgra_tile fill, final database, netlist and parasitics
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports
set final   $build/final

read_db $build/eco.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers only: decap cells placed over the routed M1 and M2 could break
# spacing to the wires that now run there. A gap takes the filler of the
# threshold voltage beside it, so both flavors are given.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database, layout and netlist
# ----------------------------------------------------------------------------

file mkdir $final
write_db $build/final.odb
write_def $final/cgra_tile.def

# Fill and taps have no function and no simulation model
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/cgra_tile.v

# ----------------------------------------------------------------------------
# Parasitics and timing at both corners
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, which serves both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/cgra_tile.spef
read_spef $final/cgra_tile.spef

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/final_hold_$corner.rpt
  report_clock_latency -corner $corner -digits 1 > $reports/final_clock_$corner.rpt
  report_clock_skew -corner $corner -digits 1 >> $reports/final_clock_$corner.rpt
  puts [format "final: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area

set block [ord::get_db_block]
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $fill_cells || $name eq $tap_cell} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "final: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
