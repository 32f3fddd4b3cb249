# ============================================================================
# tile.lef : ports of a tile for the scan chain tests
# ============================================================================

VERSION 5.8 ;
MACRO cgra_tile
  CLASS BLOCK ;
  SIZE 75.06 BY 75.06 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
END cgra_tile
END LIBRARY
