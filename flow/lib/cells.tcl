# ============================================================================
# cells.tcl : ASAP7 library files and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Liberty by corner and threshold voltage
# ----------------------------------------------------------------------------

set library_groups {
  SEQ    220123.lib
  AO     211120.lib.gz
  INVBUF 220122.lib.gz
  OA     211120.lib.gz
  SIMPLE 211120.lib.gz
}

foreach {corner process} {slow SS fast FF typical TT} {
  foreach vt {LVT SLVT} {
    set libraries($corner,$vt) {}
    foreach {group suffix} $library_groups {
      lappend libraries($corner,$vt) $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$suffix
    }
  }
  # Only for the port driver named in the constraints
  set libraries($corner,RVT) [list $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz]
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# The xp and x1p sizes crowd the M1 pins at this density. Scan flops, clock
# gates and lockup latches come only from the netlist and the scan scripts,
# and flops without a scan twin (DFFHQx4, falling edge, set and reset) are
# barred so that every register can be swapped.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHLx* DLLx*
  DFFHQx4* DFFLQ* DFFASRHQN*
  *_R
}

# SLVT is kept for timing repair after the clock tree
set slvt_cells {*_SL}

# Scan twin of each register cell
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_latch DLLx1_ASAP7_75t_L

# Clock gate that synthesis infers where a level asks for clock gating
set clock_gate_cell ICGx1_ASAP7_75t_L
set tap_cell     TAPCELL_ASAP7_75t_L
