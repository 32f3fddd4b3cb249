# ============================================================================
# mode_sdc.tcl : one mode's constraints written as plain SDC
# ============================================================================

set build  $::env(BUILD)
set output $::env(SDC_OUTPUT)
set mode   [file rootname [file tail $::env(SDC)]]

read_db $build/final.odb
source $::env(SETUP)

# ----------------------------------------------------------------------------
# Constraints of the routed block
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree, so
# they are written out as the numbers that this database gives.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Plain SDC with its label
# ----------------------------------------------------------------------------

set block_name [[ord::get_db_block] getName]
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.body

set handle [open $output w]
puts $handle "# $block_name $mode mode, from $::env(SDC) on the final database"
puts $handle "# Port delays that name a -reference_pin count from that register's clock arrival."
set body [open $output.body r]
fcopy $body $handle
close $body
close $handle
file delete $output.body

puts "mode constraints: $block_name $mode written to $output"
