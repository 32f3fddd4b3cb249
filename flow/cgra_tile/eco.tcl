# ============================================================================
# eco.tcl : cgra_tile timing and slew fixes on the routed block
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/route.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extracted wires, in the timer through a SPEF as in sign-off
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Worst setup and hold slack at each corner, and limit violations
proc timing_state {} {
  set state {}
  foreach corner {slow fast} {
    dict set state setup_$corner [sta::worst_slack -max -corner $corner]
    dict set state hold_$corner  [sta::worst_slack -min -corner $corner]
  }
  dict set state slew        [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  dict set state fanout      [sta::max_fanout_violation_count]
  return $state
}

# ----------------------------------------------------------------------------
# Timing of the routed block
# ----------------------------------------------------------------------------

time_extracted $build/eco_before.spef
set before [timing_state]
puts "eco: before [join [lmap {key value} $before {format "%s %.1f" $key $value}] {, }]"

# The earlier stages leave 10 ps of hold for flat timing across the array,
# which reads hold inside a tile 4 to 6 ps worse. Extraction can take some
# of that back, so the routed block is held to the same margin.
set hold_margin 10
set failing 0
dict for {key value} $before {
  if {[string match setup_* $key]} {
    if {$value < 0} {
      incr failing
    }
  } elseif {[string match hold_* $key]} {
    if {$value < $hold_margin} {
      incr failing
    }
  } elseif {$value > 0} {
    incr failing
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only cells that are new, resized or moved lose their wires, so that the
# router keeps every other net as it stands.
if {$failing} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup
  if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup
    set_dont_use $slvt_cells
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] \
    -verbose 1
  check_placement -verbose

  time_extracted $build/eco_after.spef
  set after [timing_state]
  puts "eco: after [join [lmap {key value} $after {format "%s %.1f" $key $value}] {, }]"
} else {
  puts "eco: nothing below the margins, no edits"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

write_db $build/eco.odb
write_def $build/eco.def
