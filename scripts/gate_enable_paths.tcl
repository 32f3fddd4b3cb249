# ============================================================================
# gate_enable_paths.tcl : worst paths into the tile's clock gate enables
# ============================================================================
#
# Worst setup at SS or hold at FF at the enables of the tile's clock gates,
# in one mode and corner. Group "internal" leaves out the paths from the
# tile's ports and their budgets.

suppress_msg 1212
source flow/lib/cells.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set suffix [expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}]
set folder build/cgra_tile$suffix/final
set sdc    constraints/cgra_tile$suffix/$mode.sdc
foreach file [list $folder/cgra_tile.v $folder/cgra_tile.spef $sdc] {
  if {![file exists $file]} { puts "gate enables: $file does not exist"; puts FAIL; exit 1 }
}
if {$corner ni {slow fast}} { puts "gate enables: CORNER is slow or fast, not $corner"; puts FAIL; exit 1 }

define_corners $corner
foreach file [concat $libraries($corner,LVT) $libraries($corner,SLVT) $libraries($corner,RVT)] {
  read_liberty -corner $corner $file
}
read_verilog $folder/cgra_tile.v
link_design cgra_tile
read_spef $folder/cgra_tile.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set kind  [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set failed 0
set registers [all_registers -clock_pins]
foreach {group pattern from} {synthesis clockgate* {} internal clockgate* registers fma *u_fma.u_clock_gate* {}} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" $pattern]
  if {![llength $gates]} { puts "gate enables $mode $corner $group: no gate found"; set failed 1; continue }
  set pins [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  set paths [if {$from eq ""} {
    find_timing_paths -to $pins -path_delay $kind -group_path_count 1
  } else {
    find_timing_paths -from $registers -to $pins -path_delay $kind -group_path_count 1
  }]
  if {![llength $paths]} {
    puts "gate enables $mode $corner $group: [llength $pins] pins, no timed $check path"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  puts [format "gate enables %-7s %s %-9s %3d pins, worst %s %+.1f ps at %s from %s" $mode $corner $group \
    [llength $pins] $check [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
puts [expr {$failed ? "FAIL" : "PASS"}]
