===================================
R07: simulations on final netlists
===================================

The project's own netlist checks ran on the routed tile
(``build/cgra_tile/final/cgra_tile.v``) and the routed top
(``build/cgra_array/final/cgra_array.v`` with the tile's netlist inside) of
R05 and R06, with the simulator in four states and the kit's cell models
renamed for LVT and SLVT at run time (``make scan-tile xcheck-tile scan-top
xcheck-top mbist-netlist``, 17 s in all).

.. table:: Table 1. Netlist checks

   ================  ===============================================  ===================
   Target            What is checked                                  Result
   ================  ===============================================  ===================
   scan-tile         2 chains (2,037 and 2,038 flops) flushed         10 passed, 0 failed
   xcheck-tile       no control output unknown after reset            10 passed, 0 failed
   scan-top          16 chains (2,394 and 2,395 flops) flushed        80 passed, 0 failed
   xcheck-top        the same, jtag_tck stopped during reset          11 passed, 0 failed
   mbist-netlist     March C- through the TAP, no fail flag           5 passed, 0 failed
   ================  ===============================================  ===================

Each check was seen to fail on a bad input when it was written: a chain
definition with two positions swapped, a netlist copy with one scan input
tied, a lockup latch bypassed, X on the reset inputs, and the SRAM model
with a stuck bit (all eight fail flags set). The four-state check does not
look at data outputs that a valid qualifies (chain and neighbour data,
AXI read data and responses, scan_out).
