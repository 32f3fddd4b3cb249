# ============================================================================
# picture.tcl : PNG of a layout from its DEF
# ============================================================================

source flow/lib/cells.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

save_image -resolution 0.05 $::env(PNG)
