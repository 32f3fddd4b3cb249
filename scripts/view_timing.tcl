# ============================================================================
# view_timing.tcl : slack at every tile port, flat or through the view
# ============================================================================

suppress_msg 1212
source flow/lib/cells.tcl

set model  $::env(MODEL)
set corner $::env(CORNER)
set output $::env(PORT_SLACKS)
set sdc    $::env(VIEW_SDC)

set tile_build   $::env(TILE_BUILD)
set top_build    $::env(TOP_BUILD)
set tile_netlist $tile_build/final/cgra_tile.v
set tile_spef    $tile_build/final/cgra_tile.spef
set tile_lib     [expr {[info exists ::env(TILE_LIB)] ? $::env(TILE_LIB) : "$tile_build/views/cgra_tile.$corner.lib"}]
set top_netlist  $top_build/final/cgra_array.v
set top_spef     $top_build/final/cgra_array.spef

foreach file [list $tile_netlist $tile_spef $tile_lib $top_netlist $top_spef $sdc] {
  if {![file exists $file]} {
    puts "view timing: $file does not exist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# One corner, the tile flat or as its timing view
# ----------------------------------------------------------------------------

foreach file [concat $libraries($corner,LVT) $libraries($corner,SLVT) $libraries($corner,RVT)] {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$model eq "flat"} {
  read_verilog $tile_netlist
} else {
  read_liberty $tile_lib
}
read_verilog $top_netlist
link_design cgra_array

set tiles {}
foreach instance [get_cells -filter "ref_name == cgra_tile" *] {
  lappend tiles [get_full_name $instance]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  puts "view timing: [llength $tiles] tile instances, expected 8"
  exit 1
}

read_spef $top_spef
if {$model eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

# Top port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival). Through the view a tile is a macro and its registers are
# no sinks, as in the top's flow and sign-off. Flat, the tiles' registers
# would join the mean and move the launch of every budget (6 ps at SS), so
# the flat session counts the top's registers only. Each session writes the
# registers that it counts from, and view_timing.py holds them equal.
set ::view_timing_tiles $tiles
proc top_registers_only {args} {
  set kept {}
  foreach object [::view_timing_all_registers {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach tile $::view_timing_tiles {
      if {[string first "$tile/" $name] == 0} { set inside 1; break }
    }
    if {!$inside} { lappend kept $object }
  }
  return $kept
}
if {$model eq "flat"} {
  rename ::all_registers ::view_timing_all_registers
  interp alias {} ::all_registers {} top_registers_only
}

set ::clock_tree_built 1
read_sdc $sdc

# Registers that the port budgets count from
set references {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  lappend references [list [get_name $clock] [expr {$at < 0 ? "" : [get_full_name [lindex $words $at+1]]}]]
}
if {$model eq "flat"} {
  interp alias {} ::all_registers {}
  rename ::view_timing_all_registers ::all_registers
}

# ----------------------------------------------------------------------------
# Slack through each port
# ----------------------------------------------------------------------------

# A flat tile's port has no timing vertex, so an input is judged at the leaf
# pins inside the tile that it drives. An output is judged at the leaf pins
# outside the tile that it drives, in both models.
proc leaf_pins {tile port inside} {
  set pin [sta::find_pin "$tile/$port"]
  if {$pin eq "NULL" || $pin eq ""} { error "$tile/$port does not exist" }
  if {[$pin is_leaf] && $inside} { return [list $pin] }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return {} }
  set pins {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {![$load is_leaf] || [get_property $load direction] ne "input"} continue
    set within [expr {[string first "$tile/" [get_full_name $load]] == 0}]
    if {$within == $inside} { lappend pins $load }
  }
  $connected finish
  return $pins
}

proc worst {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e9} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "tile\tport\tdirection\tsetup\thold"
foreach tile $tiles {
  foreach port_pin [get_pins $tile/*] {
    set port [string range [get_full_name $port_pin] [string length $tile/] end]
    set direction [get_property $port_pin direction]
    if {$port in {clk VDD VSS}} continue
    set pins [leaf_pins $tile $port [expr {$direction eq "input"}]]
    puts $handle [join [list $tile $port $direction [worst $pins max] [worst $pins min]] \t]
  }
}
close $handle

set handle [open [file rootname $output].references w]
puts $handle "clock\treference"
foreach reference $references {
  puts $handle [join $reference \t]
}
close $handle
puts "view timing: $model $corner, [llength $tiles] tiles, written to $output"
