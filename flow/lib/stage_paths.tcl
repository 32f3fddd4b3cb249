# ============================================================================
# stage_paths.tcl : worst setup path into each pipeline stage
# ============================================================================

set build   $::env(BUILD)
set stage   $::env(STAGE)
set output  $::env(STAGE_PATHS)

read_db $build/$stage.odb
source flow/lib/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
if {$stage ni {floorplan gplace place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ni {floorplan gplace place}} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stages by their capturing registers or ports
# ----------------------------------------------------------------------------

set stages {
  "multiplier array, partial products"   {u_pe*.u_fma.stage1_product_*}
  "multiplier array, final add"          {u_pe*.u_fma.stage2_product*}
  "alignment shifter"                    {u_pe*.u_fma.stage2_addend_window*}
  "alignment and add"                    {u_pe*.u_fma.stage3_*}
  "normalize"                            {u_pe*.u_fma.stage4_*}
  "round and result"                     {u_pe*.u_fma.out_*}
  "accumulate feedback"                  {u_pe*.u_fma.stage1_addend_* u_pe*.u_fma.stage1_top_exponent* u_pe*.partial*}
  "switchbox hop"                        {u_pe*.operand_* u_pe*.forward_data* u_pe*.previous_broadcast*}
  "context store read"                   {u_pe*.select_* u_pe*.u_context.*}
  "merge adders"                         {u_merge.u_add_*}
  "merge control and sums"               {u_merge.tile_sum* u_merge.pe*_sum* u_merge.step_* u_merge.pending_*}
  "chain skids"                          {u_chain_in.* u_chain_out.*}
}

set handle [open $output w]
set period [expr {[get_property [get_clocks clk] period]}]
foreach {name patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/D] {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "stage paths: $name matches no register"
  }
  set ends [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max [expr {0.1 * $period}]]
  set worst [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
  puts $handle "STAGE $name"
  puts $handle "REGISTERS [llength $pins]"
  puts $handle "NEAR [llength $ends]"
  with_output_to_variable text [list report_checks -path_delay max -corner slow -to $pins \
                                  -fields {input_pins fanout} -digits 1]
  puts $handle $text
}
close $handle
