# ============================================================================
# flat_timing.tcl : flat timing of the array with every tile
# ============================================================================

suppress_msg 1212
source flow/lib/cells.tcl
source flow/lib/register_clocks.tcl

set mode         $::env(MODE)
set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/cgra_tile/final/cgra_tile.v"}]
set tile_spef    [expr {[info exists ::env(TILE_SPEF)]    ? $::env(TILE_SPEF)    : "build/cgra_tile/final/cgra_tile.spef"}]
set top_netlist  [expr {[info exists ::env(TOP_NETLIST)]  ? $::env(TOP_NETLIST)  : "build/cgra_array/final/cgra_array.v"}]
set top_spef     [expr {[info exists ::env(TOP_SPEF)]     ? $::env(TOP_SPEF)     : "build/cgra_array/final/cgra_array.spef"}]
set sdc          [expr {[info exists ::env(FLAT_SDC)]     ? $::env(FLAT_SDC)     : "constraints/cgra_array/$mode.sdc"}]

set failures {}

proc corner_label {corner} {
  return [expr {$corner eq "slow" ? "SS" : "FF"}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef $sdc $lib_dir/fakeram_256x64.lib] {
  if {![file exists $file]} {
    puts "flat timing: $file does not exist"
    puts "FAIL"
    exit 1
  }
}

# One corner a session, as sign-off times them. With both in one session the
# fast corner lost the wire capacitance of each SPEF read once, and one
# reference register had to serve both corners (R21).
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {[llength $corners] != 1 || $corners ni {slow fast}} {
  puts "flat timing: CORNER is slow or fast, not $corners"
  puts "FAIL"
  exit 1
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat $libraries($corner,LVT) $libraries($corner,SLVT) $libraries($corner,RVT)] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# The tile is read as its routed netlist, never as its timing view
read_verilog $tile_netlist
read_verilog $top_netlist
link_design cgra_array

set tiles {}
foreach instance [get_cells -filter "ref_name == cgra_tile" *] {
  regexp {g_tile\[(\d+)\]} [get_full_name $instance] -> index
  dict set tiles $index [get_full_name $instance]
}
if {[dict size $tiles] != 8} {
  puts "flat timing: [dict size $tiles] tile instances in $top_netlist, expected 8"
  puts "FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so each SPEF serves every corner
read_spef $top_spef
foreach index [lsort -integer [dict keys $tiles]] {
  read_spef -path [dict get $tiles $index] $tile_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the clock arrival of the built tree
set ::clock_tree_built 1

# The top's budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which sign-off takes over the top's own registers, with
# the tiles and SRAMs left out as macros. The same registers are hidden from
# that search here while the constraints are read. The tiles' registers sit
# earlier on the tree and would move the launch of every port budget.
set tile_prefixes [lmap index [dict keys $tiles] { string cat [dict get $tiles $index] / }]
proc in_tile {name} {
  foreach prefix $::tile_prefixes {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap object [all_registers_flat {*}$args] {
    set instance [expr {[string match *_p_Pin $object] ? [$object instance] : $object}]
    if {[in_tile [get_full_name $instance]] || [get_property [$instance liberty_cell] is_memory]} continue
    set object
  }
}

sta::redirect_string_begin
set sdc_status [catch { read_sdc $sdc } sdc_error]
set sdc_messages [sta::redirect_string_end]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_status} { error $sdc_error $::errorInfo }
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|matches nothing|does nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# The shift mode file holds scan_en on the scan flops' SE pins. SCAN_EN_CASE
# =port holds it at the port as well, as the mode files of releases 1.0 to
# 1.4 did, so that the clock check below can be seen to fail.
set scan_en_case [expr {[info exists ::env(SCAN_EN_CASE)] ? $::env(SCAN_EN_CASE) : "flops"}]
if {$scan_en_case ni {flops port}} {
  puts "flat timing: SCAN_EN_CASE is flops or port, not $scan_en_case"
  puts "FAIL"
  exit 1
}
if {$mode eq "shift"} {
  if {[catch { scan_enable_held_on_flops } held]} {
    lappend failures "constraint: $held"
  } else {
    puts "shift: scan_en held at 1 on $held scan flop SE pins, clock gates free"
  }
  if {$scan_en_case eq "port"} {
    set_case_analysis 1 [get_ports scan_en]
    puts "shift: scan_en also held at 1 at its port"
  }
}
set freed_enables [free_constant_gate_enables]
puts "clock gate enables held constant, taken off their nets: [llength $freed_enables]"
foreach pin $freed_enables { puts "  $pin" }

report_worst_slack -max
report_worst_slack -min

# Reference registers of the port budgets, with their clock arrival midway
# between early and late, as at_mean_arrival ranks them
puts ""
puts [format "%-10s %-60s %10s" clock "reference register" "[corner_label $corners] (ps)"]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set keys [array names ::clock_arrival::chosen "$name,*"]
  if {![llength $keys]} {
    puts [format "%-10s %-60s" $name none]
    lappend failures "constraint: the budgets of $name count from no register"
    continue
  }
  set pin $::clock_arrival::chosen([lindex $keys 0])
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set line [format "%-10s %-60s" $name [get_full_name $pin]]
  foreach corner $corners {
    if {[dict exists $arrivals $name $corner]} {
      append line [format " %10.1f" [expr {[dict get $arrivals $name $corner] * 1e12}]]
    } else {
      append line [format " %10s" none]
    }
  }
  puts $line
  if {[in_tile [get_full_name $pin]]} { lappend failures "constraint: the budgets of $name count from a tile register" }
}
puts ""

# ----------------------------------------------------------------------------
# Registers without a clock edge
# ----------------------------------------------------------------------------

lassign [registers_without_clock] register_pins unclocked
if {[llength $unclocked]} {
  lappend failures "register clocks: [llength $unclocked] of $register_pins get no clock edge"
}

# ----------------------------------------------------------------------------
# Worst slack of every path through a set of pins
# ----------------------------------------------------------------------------

proc bits {name width} {
  if {$width == 1} { return [list $name] }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# A tile port is a hierarchical pin without a timing vertex, so the paths are
# read at the leaf pins inside the tile that the port drives. Every path
# through those pins crosses the port.
proc port_loads {tile ports} {
  set loads {}
  foreach port $ports {
    set pin [sta::find_pin "$tile/$port"]
    if {$pin eq "NULL" || $pin eq ""} { error "$tile/$port does not exist" }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {[$load is_leaf] && [get_property $load direction] eq "input"
          && [string first "$tile/" [get_full_name $load]] == 0} {
        lappend loads $load
      }
    }
    $connected finish
  }
  return $loads
}

# {side {slack_ps corner}} over the pins, side max for setup and min for hold.
# A pin's slack is the worst of both corners, and its worst path names the
# corner.
proc pin_slacks {pins} {
  set worst [dict create]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} continue
      if {[dict exists $worst $side] && $slack >= [lindex [dict get $worst $side] 0]} continue
      set corner [lindex [[sta::vertex_worst_slack_path $vertex $side] tag] 1]
      dict set worst $side [list $slack $corner]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Groups: whole design, links between tiles, south edge
# ----------------------------------------------------------------------------

set chain_ports [concat chain_in_valid chain_in_last [bits chain_in_data 32] [bits chain_in_flags 3]]
set neighbour_ports [concat nbr_in_valid [bits nbr_in_data 32]]
set south_ports [concat rst_n [bits bank_data 64] [bits bcast_data 32] issue_valid issue_first issue_last \
                        [bits issue_context 4] [bits issue_mode 2] [bits issue_count 9] \
                        cfg_valid cfg_write [bits cfg_addr 8] [bits cfg_wdata 32]]

set rows {}
set ends {}
puts ""
puts "Flat timing of cgra_array, mode $mode, worst slack in ps"
puts [format "%-28s %10s %10s" "all paths" "setup [corner_label $corners]" "hold [corner_label $corners]"]
set line [format "%-28s" ""]
foreach corner $corners {
  foreach side {max min} {
    set path_ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      append line [format " %10s" none]
      lappend failures "no constrained path at $corner $side"
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    append line [format " %10.1f" $slack]
    if {$slack < 0} { lappend failures "all paths: $corner $side slack $slack ps" }
    lappend ends [format "%-5s %-4s %9.1f  %s -> %s" $corner $side $slack \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
puts $line
puts ""
puts [format "%-28s %10d" "register clock pins" $register_pins]
puts [format "%-28s %10d" "  without a clock edge" [llength $unclocked]]
puts [format "%-28s %10d" "constant gate enables freed" [llength $freed_enables]]
foreach pin [lrange $unclocked 0 4] { puts "  no clock edge at $pin" }

# Every register clock pin without a clock edge, one a line, when asked for
if {[info exists ::env(UNCLOCKED_LIST)]} {
  set handle [open $::env(UNCLOCKED_LIST) w]
  foreach pin $unclocked { puts $handle $pin }
  close $handle
}

for {set source 0} {$source < 7} {incr source} {
  set target [expr {$source + 1}]
  set hop [expr {$source == 3 ? "$source to $target (corridor)" : "$source to $target"}]
  lappend rows [list "chain $hop" [pin_slacks [port_loads [dict get $tiles $target] $chain_ports]]]
  lappend rows [list "nbr $hop" [pin_slacks [port_loads [dict get $tiles $target] $neighbour_ports]]]
  lappend rows [list "ready $target to $source" [pin_slacks [port_loads [dict get $tiles $source] chain_out_ready]]]
}

foreach index [lsort -integer [dict keys $tiles]] {
  lappend rows [list "south edge, tile $index" [pin_slacks [port_loads [dict get $tiles $index] $south_ports]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts [format "%-28s %10s %7s %10s %7s" group "setup" corner "hold" corner]
foreach row $rows {
  lassign $row name slacks
  set line [format "%-28s" $name]
  foreach side {max min} {
    if {[dict exists $slacks $side]} {
      lassign [dict get $slacks $side] slack corner
      append line [format " %10.1f %7s" $slack [corner_label $corner]]
      if {$slack < 0} { lappend failures "$name: $side slack $slack ps" }
    } else {
      append line [format " %10s %7s" none ""]
      # Outside shift every link and south port must carry timed paths
      if {$mode ne "shift"} { lappend failures "$name: no constrained $side path" }
    }
  }
  puts $line
}
puts ""
puts "Worst paths"
foreach line $ends { puts "  $line" }
puts ""

# ----------------------------------------------------------------------------
# Worst paths through a tile pin, in full
# ----------------------------------------------------------------------------

# Every input pin of every tile, read at the leaf pins that it drives
set tile_inputs [concat $chain_ports $neighbour_ports chain_out_ready $south_ports]
set tile_loads {}
foreach index [lsort -integer [dict keys $tiles]] {
  lappend tile_loads {*}[port_loads [dict get $tiles $index] $tile_inputs]
}
foreach {side label} {max setup min hold} {
  puts "Worst $label at [corner_label $corners] through a tile input pin"
  report_checks -path_delay $side -scenes $corners -through $tile_loads -fields {fanout} -digits 1
}

foreach failure $failures { puts "FAIL  $failure" }
if {[llength $failures]} {
  puts "FAIL"
  exit 1
}
puts "PASS"
