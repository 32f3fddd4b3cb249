# ============================================================================
# eco.tcl : functional change on the routed top
# ============================================================================

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $::env(START_DB)
source flow/cgra_array/setup.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The router's netlist update and incremental routing
source tools/eco_route.tcl

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Every start cell with its master and place, to tell new cells from old
# ones and to check that none moved
set start_cells [dict create]
set start_fillers {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  dict set start_cells [$inst getName] [list $cell [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
  if {[string match FILLER* $cell]} {
    lappend start_fillers [list [$inst getName] $cell [$inst getLocation] [$inst getOrient]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  dict set start_nets [$net getName] [lsort $pins]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Target netlist
# ----------------------------------------------------------------------------

# The new registers join the scan chain behind the register block's last
# interrupt status bit, which is clocked by clk like them
source flow/cgra_array/eco_scan_map.tcl
write_scan_map $build/scan_map.txt

set anchors {}
foreach cell [get_cells {u_registers.irq_status*}] {
  lappend anchors [eco_name [get_full_name $cell]]
}
set anchors [lsort -dictionary $anchors]
if {![llength $anchors]} {
  error "eco: no register of the interrupt status in the start layout"
}
set anchor [lindex $anchors end]
puts "eco: new scan registers follow $anchor"
puts [exec python3 scripts/eco_netlist.py $::env(PATCHED_NETLIST) $build/scan_map.txt $anchor $build/target.v \
  $build/new_registers.txt]
set scan_cell [dict get $scan_twins DFFHQNx1_ASAP7_75t_L]
puts [exec python3 scripts/eco_chains.py $::env(START_CHAINS) $anchor $build/scan_chains.txt $scan_cell \
  {*}[split [string trim [read [open $build/new_registers.txt]]] \n]]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

eco_open_session
set changed_nets [eco_update_netlist $build/target.v]
puts "eco: $changed_nets nets changed"

# A start cell that the change gives another function is replaced by a new
# cell, so that no start cell changes its place. Start cells that the change
# moved go back, and all of them are locked while the new cells are placed.
set replaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] cell location status orient
  if {[string match FILLER* $cell]} continue
  if {[[$inst getMaster] getName] ne $cell} {
    lappend replaced $inst
    continue
  }
  if {[$inst getOrient] ne $orient} {
    $inst setOrient $orient
  }
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
  }
  $inst setPlacementStatus LOCKED
}
set replacement_index 0
foreach inst $replaced {
  set name [$inst getName]
  set new_inst [odb::dbInst_create $block [$inst getMaster] eco_replaced_$replacement_index]
  incr replacement_index
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin isSpecial]} continue
    [$new_inst findITerm [[$pin getMTerm] getName]] connect $net
  }
  $new_inst setLocation {*}[$inst getLocation]
  $new_inst setPlacementStatus PLACED
  puts "eco: [lindex [dict get $start_cells $name] 0] $name replaced by [[$inst getMaster] getName] [$new_inst getName]"
  odb::dbInst_destroy $inst
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}

# New registers take the clock leaf of the register that they follow in the
# chain, so that their scan shift and capture see the same clock arrival
set anchor_clock [[[$block findInst [string map {[ \\[ ] \\]} $anchor]] findITerm CLK] getNet]
set new_registers 0
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  $clock_pin connect $anchor_clock
  incr new_registers
}
puts "eco: [llength $new_cells] new cells, $new_registers new registers on [$anchor_clock getName]"

# ----------------------------------------------------------------------------
# Place and route the change
# ----------------------------------------------------------------------------

set result [eco_route_changes]
puts "eco: $result"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_setup_routed.rpt

# ----------------------------------------------------------------------------
# Repair of the changed logic
# ----------------------------------------------------------------------------

# Start cells, and the nets that reach no new cell, are held, so that repair
# sizes and buffers only the new logic and the nets that it drives or reads.
# A new gate can drive a long start net, whose slew repair_design mends.

# Hold is left to the start's buffers. With scan_en and test_mode free, this
# session sees hold misses of scan paths that no sign-off mode has, and
# repairing those took 542 buffers.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend held [$inst getName]
  }
}
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![$pin isSpecial]} {
      dict set changed [[$pin getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
puts "eco: repair on [dict size $changed] nets of new cells, [llength $held_nets] nets held"
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $held_nets]
repair_design
repair_timing -setup -setup_margin 10
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  }
}
set result [eco_route_changes]
puts "eco: after repair $result"
if {[dict get $result violations] > 0} {
  puts "eco: [eco_mend_markers] router markers left after mending"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_setup_repaired.rpt

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The router takes every filler out. Those in sites that no new cell took
# come back under their own names, and the rest of each gap gets new fillers.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $start_fillers {
  lassign $filler name cell location orient
  lassign $location x y
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
puts "eco: $restored fillers back in place, [llength $dropped] in sites that new cells took"

# ----------------------------------------------------------------------------
# What changed
# ----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set removed 0
set record [open $reports/eco_changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    puts $record "added    $name $cell"
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_cell start_location
  if {$cell ne $start_cell} {
    puts $record "resized  $name $start_cell $cell"
    incr resized
  }
  if {[$inst getLocation] ne $start_location} {
    puts $record "moved    $name $start_location [$inst getLocation]"
    incr moved
  }
}
dict for {name value} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $record "removed  $name [lindex $value 0]"
    incr removed
  }
}

set rerouted 0
foreach net [$block getNets] {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [lsort $pins]} {
    puts $record "net      [$net getName]"
    incr rerouted
  }
}
close $record
puts "eco: cells added $added, resized $resized, moved $moved, removed $removed; nets with changed pins $rerouted"

check_placement -verbose
write_db $build/route.odb
write_def $build/route.def
