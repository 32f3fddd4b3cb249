# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================

source flow/lib/cells.tcl

set top     $::env(DESIGN)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow LVT corner maps the logic. The RVT buffer only models the port driver.
foreach file [concat $libraries(slow,LVT) $libraries(slow,RVT)] {
  read_liberty $file
}

# Macro views come last, because the first library sets the units
if {[info exists ::env(MACRO_LIBS)]} {
  foreach file $::env(MACRO_LIBS) {
    read_liberty $file
  }
}

# A level may free cells that the common list bars
set dont_use $dont_use_cells
if {[info exists ::env(USE_CELLS)]} {
  foreach pattern $::env(USE_CELLS) {
    set dont_use [lsearch -all -inline -not -exact $dont_use $pattern]
  }
}
# A level may turn enables of registers into clock gates (CLOCK_GATING set
# to the most registers behind one gate); the gate cell is then freed
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) ne ""} {
  set dont_use [lsearch -all -inline -not -exact $dont_use ICG*]
}
set_dont_use $dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs

# ----------------------------------------------------------------------------
# Design and rules
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and polarity for the equivalence and RTL checks,
# and constant or equal registers stay, so that the outline does not move
# when the register record changes.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------

# A grade's mode file sources the level's common file from the level's own
# constraints folder, and the common file sources signoff's helper
set common_sdc_dir constraints/$top
read_sdc -read_dir /opt/signoff -read_dir $common_sdc_dir $::env(SDC)

# Clock gates of the library's smallest gate take the place of the enable
# multiplexers of register sets of four bits or more; their test enable is
# tied low here and joined to scan_en by the scan swap after the floorplan
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) ne ""} {
  set_clock_gating -cells $clock_gate_cell -min_bits 4 -max_bits $::env(CLOCK_GATING)
}

synthesize -stages $::env(STAGES)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 10 > $reports/synth_timing.rpt
write_netlist $netlist
