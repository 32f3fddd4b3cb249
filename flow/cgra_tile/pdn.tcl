# ============================================================================
# pdn.tcl : cgra_tile power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are the block pins, which the straps of the top land on
define_pdn_grid -name core -voltage_domains CORE -pins M7

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, wider than the default array gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}

pdngen
