# ============================================================================
# block_views.tcl : abstract LEF and one corner's timing view
# ============================================================================

source flow/lib/cells.tcl

set block_name $::env(BLOCK)
set database   $::env(BLOCK_DB)
set corner     $::env(CORNER)
set views      $::env(VIEWS)

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# With two corners loaded the fast view takes the slow clock-to-output, which
# hides hold misses at the top, so each corner is written in its own session.
foreach file [concat $libraries($corner,LVT) $libraries($corner,SLVT) $libraries($corner,RVT)] {
  read_liberty $file
}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach file $::env(VIEW_MACRO_LIBS) {
    read_liberty $file
  }
}
read_db $database
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# Databases from the clock tree on carry their insertion delay into the arcs
set stage [file rootname [file tail $database]]
set tree_built [expr {$stage ni {floorplan gplace place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# The timing model would count the driving cell of the clock port into every
# arc, so the block's own constraints are read with set_driving_cell ignored.
rename ::set_driving_cell ::set_driving_cell_held
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC)
rename ::set_driving_cell {}
rename ::set_driving_cell_held ::set_driving_cell

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted. Anything earlier is estimated from the
# placement, and its views are labelled as estimates.
if {$stage eq "final"} {
  # The timer takes the extracted wires only through a SPEF
  file mkdir $views
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$block_name.$corner.spef
  read_spef $views/$block_name.$corner.spef
  set basis "extracted parasitics of the routed block"
} else {
  estimate_parasitics -placement
  set basis "ESTIMATE from the $stage database with placement parasitics"
}

# A macro modelled at one corner only makes every corner's timing an estimate
set timing_basis $basis
if {[info exists ::env(VIEW_ESTIMATE)]} {
  append timing_basis ", ESTIMATE: $::env(VIEW_ESTIMATE)"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $views
set liberty $views/$block_name.$corner.lib
write_timing_model -library_name ${block_name}_${stage}_$corner $liberty

# Label the view in the file itself, as a name alone travels poorly
set handle [open $liberty r]
set text [read $handle]
close $handle
set label "comment : \"$block_name $corner corner, $timing_basis\" ;"
if {![regsub {comment : "" ?;} $text $label text]} {
  regsub {(library \([^)]*\) \{\n)} $text "\\1  $label\n" text
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle

# Abstract, with every layer that the block uses obstructed whole
if {$corner eq "slow"} {
  set lef $views/$block_name.lef
  write_abstract_lef -bloat_occupied_layers $lef.body
  set handle [open $lef w]
  puts $handle "# $block_name abstract, $basis"
  set body [open $lef.body r]
  fcopy $body $handle
  close $body
  close $handle
  file delete $lef.body
}

puts "block views: $block_name $corner written to $views ($basis)"
