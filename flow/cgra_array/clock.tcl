# ============================================================================
# clock.tcl : cgra_array clock trees, timing repair and legal placement
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports

read_db $build/place.odb
source flow/cgra_array/setup.tcl
source flow/cgra_array/axi_clock.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/cgra_array/sram_budgets.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the macro tree with the tiles,
# whose pins it times early by their own insertion delay, and so clock them
# well before the registers around them. Their pins are taken off here and
# hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lappend srams $inst
  [$inst findITerm clk] disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each tile clock pin is timed early by the insertion delay that its timing
# view gives, so that the tiles' registers meet the top's.
#
# The skew limit is a tenth of the period, not a fixed time. The builder
# keeps part of the limit back for what legalizing and routing add to a tree
# that is skewed on purpose, and that part grows with the tiles' insertion
# delay (47 ps at 900 MHz, 52 ps at 1,000 MHz in release 1.3). A limit of
# 30 ps left the builder no room, and at 1,000 MHz it then drove every leaf
# at the sharpest slew, with 483 buffers where 320 do (run R30).
set tree_skew_limit [expr {$::cgra_period / 10.0}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $tree_skew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated clk tree, with their driver's place
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set path [$driver getInst]
  set root ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set upper [[$path findITerm A] getNet]
    if {[llength [$upper getBTerms]]} {
      set root [[lindex [$upper getBTerms] 0] getName]
      break
    }
    set path NULL
    foreach pin [$upper getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set path [$pin getInst]
      }
    }
    if {$path eq "NULL"} break
  }
  if {$root ne "clk"} continue
  dict set leaves [$net getName] [list $net {*}[[$driver getInst] getLocation]]
}

# Each SRAM is clocked through two buffers of its own, fed from the net that
# feeds the nearest leaf buffer, so that it is clocked with the registers
# around it and its pin and wire load no leaf. One stands beside the SRAM's
# clock pin, so that the pin gets a sharp edge. The other, its feeder,
# starts beside that leaf buffer and is moved up the tree below.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set bank 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $net
      set distance $gap
    }
  }
  foreach driver [$nearest getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }

  # The pin's buffer stands just outside the SRAM's pin edge
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$bank]
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - 2 * [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clock_$bank]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $output setSigType CLOCK

  set feeder [odb::dbInst_create $block $buffer_master sram_clock_feeder_$bank]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $feeder setLocation [expr {$leaf_x + [[$leaf_buffer getMaster] getWidth]}] $leaf_y
  $feeder setPlacementStatus PLACED
  [$feeder findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set feed [odb::dbNet_create $block sram_clock_feed_$bank]
  [$feeder findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  $feed setSigType CLOCK
  puts [format "clock: %s clocked beside the leaf buffer of %s, %.1f um away" \
    [$inst getName] [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr bank
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their inputs
# ----------------------------------------------------------------------------

# An SRAM input needs 50 ps of hold, and the registers that drive it sit
# behind a clock gate, so clocked with them an SRAM took two or three hold
# buffers on each of its 73 inputs. Each SRAM's feeder is moved up the tree,
# a level at a time, until the SRAM is clocked at least 30 ps before its
# address and data registers at the fast corner. Their paths into the SRAM
# are short and keep ample setup slack.
source flow/lib/clock_arrivals.tcl

# Move a clock input up the tree, a level at a time and at most so many,
# until the mean arrival at its sinks is no later than its target at each
# corner that has one
proc clock_ahead {input sinks targets {level_limit 6}} {
  set levels 0
  while {1} {
    set late 0
    foreach corner {fast slow} {
      lassign [arrival_spread $sinks clk $corner] least mean most count
      if {$count == 0} {
        error "clock: [[$input getInst] getName] reaches no timed sink"
      }
      dict set arrivals $corner $mean
      if {[dict exists $targets $corner] && $mean > [dict get $targets $corner]} {
        set late 1
      }
    }
    if {!$late || $levels >= $level_limit} break
    set driver NULL
    foreach pin [[$input getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    incr levels
  }
  list $levels [dict get $arrivals fast] [dict get $arrivals slow]
}

# The read paths (rd_out into the spine's bank_word registers) have no
# budget, and their slack at SS is the SRAM's clock-to-output against how
# far its clock leads the first of those registers. Each SRAM is therefore
# also moved up until it leads them at the slow corner by no less than it
# did in release 1.3. The floors below, in ps, are the leads that R29's
# clock stage left (its clock.odb, placement estimates, SS), rounded down to
# a tenth of a ps. The stage fails if a lead ends under its floor.
set read_lead_floors {
  1111 {
    g_bank[0]  52.6   g_bank[1]  56.4   g_bank[2]  46.7   g_bank[3]  62.4
    g_bank[4]  46.4   g_bank[5] 119.0   g_bank[6]  51.9   g_bank[7]  77.3
  }
  1000 {
    g_bank[0]  46.9   g_bank[1]  83.7   g_bank[2]  55.2   g_bank[3]  77.3
    g_bank[4]  73.5   g_bank[5]  86.5   g_bank[6]  88.1   g_bank[7]  53.9
  }
}
if {![dict exists $read_lead_floors $::cgra_period]} {
  error "clock: no SRAM read lead floors for a period of $::cgra_period ps"
}
set read_floors [dict get $read_lead_floors $::cgra_period]

# The later steps (the other SRAMs' moves, the load port's gates,
# legalizing and repair) took up to 4.5 ps off these leads on R29's
# placements, so the moves aim 5 ps over them
set read_lead_margin 5.0

set sram_lead 30.0
foreach inst $srams {
  set bank_name [regsub {\.u_sram.*} [$inst getName] {}]
  set bank [string map {\\ {}} $bank_name]
  set bank_pattern [string map {[ \\[ ] \\]} $bank_name]
  set registers [get_pins $bank_pattern.u_addr_gen.ram_*/CLK]
  set readers [get_pins u_spine.$bank_pattern.bank_word*/CLK]
  if {![llength $registers] || ![llength $readers] || ![dict exists $read_floors $bank]} {
    error "clock: no address, data or bank_word registers, or no read lead floor, for [$inst getName]"
  }
  set sram_pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/clk"]
  set input [[$block findInst "sram_clock_feeder_[lsearch $srams $inst]"] findITerm A]

  # After each level the feeder is placed beside the driver of the net that
  # it now hangs on. A buffer left beside its SRAM would hang its long wire
  # on a trunk a few levels up, and at 1,000 MHz that made every register
  # 14 ps later at SS. The targets are measured again after each level, as
  # the feeder's pin still loads that net a little. On the gated tiles three
  # of the 1,000 MHz SRAMs needed seven and eight levels to reach their
  # floors, so the climb stops at nine.
  set levels 0
  while {$levels < 9} {
    lassign [arrival_spread $registers clk fast] least mean most count
    set first_reader [lindex [arrival_spread $readers clk slow] 0]
    set targets [dict create fast [expr {$mean - $sram_lead}] \
                             slow [expr {$first_reader - [dict get $read_floors $bank] - $read_lead_margin}]]
    if {![lindex [clock_ahead $input $sram_pin $targets 1] 0]} break
    incr levels
    foreach pin [[$input getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set upper [$pin getInst]
        lassign [$upper getLocation] upper_x upper_y
        [$input getInst] setLocation [expr {$upper_x + [[$upper getMaster] getWidth]}] $upper_y
      }
    }
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps fast and %.1f ps slow, %d levels up, its registers at %.1f ps fast, its first bank_word register at %.1f ps slow" \
    [$inst getName] [pin_arrival $sram_pin clk fast] [pin_arrival $sram_pin clk slow] $levels \
    [lindex [arrival_spread $registers clk fast] 1] [lindex [arrival_spread $readers clk slow] 0]]
}

# ----------------------------------------------------------------------------
# Load port capture no later than the mean arrival
# ----------------------------------------------------------------------------

# The load port's inputs count from the mean clock arrival with a minimum
# delay of 0, and the registers that capture them (the beat register and the
# two stream slots) sit behind clock gates, a level or two below the ungated
# registers. Clocked 10 to 25 ps after the mean they took about 600 hold
# buffers, so each gate's clock input is moved up the tree until its
# registers are clocked at least 10 ps before the mean at both corners.
set port_lead 0.0
set port_targets {}
foreach corner {fast slow} {
  lassign [arrival_spread [register_clock_pins clk] clk $corner] least mean most count
  dict set port_targets $corner [expr {$mean - $port_lead}]
}
foreach {gate registers} {
  u_load_port.u_beat_gate.u_icg                 u_load_port.beat_data*
  {u_load_port.g_slot[0].u_slot_gate.u_icg}     {u_load_port.g_slot\[0\].slot_beat*}
  {u_load_port.g_slot[1].u_slot_gate.u_icg}     {u_load_port.g_slot\[1\].slot_beat*}
} {
  set inst [$block findInst $gate]
  set sinks [get_pins $registers/CLK]
  if {$inst eq "NULL" || ![llength $sinks]} {
    error "clock: load port gate $gate or its registers not found"
  }
  lassign [clock_ahead [$inst findITerm CLK] $sinks $port_targets] levels fast slow
  puts [format "clock: %s registers at %.1f ps fast, %.1f ps slow, %d levels up (mean %.1f and %.1f)" \
    $gate $fast $slow $levels [expr {[dict get $port_targets fast] + $port_lead}] \
    [expr {[dict get $port_targets slow] + $port_lead}]]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# axi_clk latency
# ----------------------------------------------------------------------------

balance_axi_clock {estimate_parasitics -placement}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/cgra_array/sram_budgets.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Scan order by clock arrival
# ----------------------------------------------------------------------------

source flow/lib/hold_classes.tcl
report_hold_classes $reports/clock_hold_stitched.rpt 10
source flow/lib/scan_reorder.tcl
estimate_parasitics -placement
report_hold_classes $reports/clock_hold_tree.rpt 10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold at each corner, and the buffers
# for it go beside their pin edges
repair_design
repair_timing -setup -setup_margin 20
report_hold_classes $reports/clock_hold_sized.rpt 10
report_hold_examples $reports/clock_hold_examples.rpt 10 fast 3
repair_timing -hold -hold_margin 10
source flow/lib/port_buffers.tcl
puts "clock: port buffers restored on [restore_port_buffers BUFx2_ASAP7_75t_L]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/clock_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_hold_classes $reports/clock_hold_repaired.rpt 10
source flow/cgra_array/clock_report.tcl

# ----------------------------------------------------------------------------
# SRAM leads
# ----------------------------------------------------------------------------

set lead_rows [list "SRAM clock leads and the slack of its read paths at SS, in ps" \
  [format "%-10s %8s %8s %8s %9s %9s %9s" SRAM "read SS" floor "read FF" "write FF" "to words" "any"]]
set short_leads {}
foreach inst $srams {
  set bank_name [regsub {\.u_sram.*} [$inst getName] {}]
  set bank [string map {\\ {}} $bank_name]
  set bank_pattern [string map {[ \\[ ] \\]} $bank_name]
  set sram_pattern [string map {[ \\[ ] \\]} [$inst getName]]
  set sram_pin [get_pins $sram_pattern/clk]
  set readers [get_pins u_spine.$bank_pattern.bank_word*/CLK]
  foreach corner {slow fast} {
    dict set read_lead $corner [expr {[lindex [arrival_spread $readers clk $corner] 0] \
                                     - [pin_arrival $sram_pin clk $corner]}]
  }
  set write_lead [expr {[lindex [arrival_spread [get_pins $bank_pattern.u_addr_gen.ram_*/CLK] clk fast] 1] \
                      - [pin_arrival $sram_pin clk fast]}]

  set read_data [get_pins $sram_pattern/rd_out*]
  set word_paths [find_timing_paths -from $read_data -to [get_pins u_spine.$bank_pattern.bank_word*/D] \
                    -path_delay max -scene slow]
  set all_paths [find_timing_paths -from $read_data -path_delay max -scene slow]
  if {![llength $word_paths] || ![llength $all_paths]} {
    error "clock: no timed read path from [$inst getName]"
  }

  set floor [dict get $read_floors $bank]
  lappend lead_rows [format "%-10s %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f" $bank [dict get $read_lead slow] $floor \
    [dict get $read_lead fast] $write_lead [get_property [lindex $word_paths 0] slack] \
    [get_property [lindex $all_paths 0] slack]]
  if {[dict get $read_lead slow] < $floor} {
    lappend short_leads [format "%s %.1f ps (floor %.1f)" $bank [dict get $read_lead slow] $floor]
  }
}

set handle [open $reports/clock_sram_leads.rpt w]
foreach row $lead_rows {
  puts $handle $row
  puts "sram leads: $row"
}
close $handle
if {[llength $short_leads]} {
  error "clock: SRAM read leads under their floors at SS: [join $short_leads {, }]"
}

write_db $build/clock.odb
write_def $build/clock.def
