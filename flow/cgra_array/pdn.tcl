# ============================================================================
# pdn.tcl : cgra_array power grid and supply bumps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps stand on a 50 um pitch, centred on the die, VDD and VSS alternating
# in both directions. Each bump sits over a pair of M9 straps of either net.
# The outer bumps' centres keep one pad width from the die edge. Dividing
# the die by the pitch instead drops a column near 345 um and leaves the end
# tiles under a single column.
set bump_pitch 50.0
set pad_size   16.0
set bump_columns [expr {int(($die_width - 2 * $pad_size) / $bump_pitch) + 1}]
set bump_rows    [expr {int(($die_height - 2 * $pad_size) / $bump_pitch) + 1}]
set bump_left    [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_bottom  [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000

# The M8 and M9 straps of each net repeat every 5 um, ten times in a bump
# pitch. A VDD strap runs 1.25 um to one side of each bump line and a VSS
# strap 1.25 um to the other, so that a pad covers three or four straps of
# each net. The offset sets the centre of the first strap, VDD, from the core
# edge. M8 and M9 are thin (0.4 ohm a square): at a 10 um pitch the static
# drop at the SRAMs was 2.1%, over the top's share. Straps over 1 um wide
# need 1 um of spacing, which sets the width at 1.4 um.
set strap_width 1.400
set strap_pitch 5.000
set strap_gap   [expr {$strap_pitch / 2.0 - $strap_width}]
set m9_offset [expr {fmod($bump_left - $margin - $strap_pitch / 4.0 + $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($bump_bottom - $margin - $strap_pitch / 4.0 + $strap_pitch, $strap_pitch)}]

add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts need wider spacing than the default arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tiles bring their supply up to M7 straps, which the M8 straps cross
define_pdn_grid -name tiles -macro -cells cgra_tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M7 M8}

# The SRAMs carry their supply on M4 across their width. M5 straps over
# each one tie those to the M6 straps of the core grid.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Supply sources for sign-off
# ----------------------------------------------------------------------------

# Each bump feeds its net at every M9 strap of that net under its pad
set sources {VDD {} VSS {}}
set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$bump_left + $column * $bump_pitch}]
    set bump_y [expr {$bump_bottom + $row * $bump_pitch}]
    lappend bumps [format "# %s bump at (%.3f, %.3f)" $net_name $bump_x $bump_y]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        set strap_x [um [expr {([$wire xMin] + [$wire xMax]) / 2.0}]]
        if {abs($strap_x - $bump_x) > $pad_size / 2.0} continue
        if {[um [$wire yMin]] > $bump_y || [um [$wire yMax]] < $bump_y} continue
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
      }
    }
  }
}

set handle [open $build/power_sources.toml w]
puts $handle [join $bumps "\n"]
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $handle

puts [format "pdn: %d x %d bumps from (%.3f, %.3f), %d VDD and %d VSS source points" \
  $bump_columns $bump_rows $bump_left $bump_bottom \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
