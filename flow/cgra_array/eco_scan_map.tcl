# ============================================================================
# eco_scan_map.tcl : scan connections of the start database
# ============================================================================

# Names as the netlist writes them, without the escapes of the database
proc eco_name {name} {
  return [string map {\\ ""} $name]
}

# The source of a net behind buffers, delay buffers and inverters, as
# {port NAME PARITY} or {pin INSTANCE PIN PARITY}
proc eco_source {net} {
  set parity 0
  while {1} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [eco_name [$term getName]] - $parity]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq ""} {
      error "eco scan map: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return [list pin [eco_name [$inst getName]] [[$driver getMTerm] getName] $parity]
    }
    if {[string match INV* $cell]} {
      set parity [expr {!$parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# One line a scan connection: scan flops, lockup latches, the tiles' scan
# inputs and the scan outputs
proc write_scan_map {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $cell]} {
      set si [eco_source [[$inst findITerm SI] getNet]]
      set se [eco_source [[$inst findITerm SE] getNet]]
      puts $out [join [concat flop [eco_name $name] $cell $si $se]]
    } elseif {[string match scan_lockup_* $name]} {
      set d [eco_source [[$inst findITerm D] getNet]]
      set clock [eco_source [[$inst findITerm CLK] getNet]]
      puts $out [join [concat lockup [eco_name $name] $cell $d $clock]]
    } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
      puts $out [join [list plain [eco_name $name] $cell]]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {[string match scan_in* $pin_name] && [$pin getNet] ne "NULL"} {
          puts $out [join [concat block [eco_name $name] $pin_name [eco_source [$pin getNet]]]]
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      puts $out [join [concat output [$term getName] [eco_source [$term getNet]]]]
    }
  }
  close $out
}
