==========================================
R10: hand-off views and their checks
==========================================

``make handoff`` built the views of both levels from the final databases in
the build folder, which it did not rebuild, at commit 898ae96. From a hand-off
folder with nothing in it the run took 61 s, and a second run with no input
changed rebuilt nothing and spent 29 s on the abstract checks. The scan chain
definitions traced from the final netlists agree cell for cell with the
chains that the layout flow recorded (Table 1).

.. table:: Table 1. Traced scan chains

   ==========  ======  ==================  ==============  ==============
   Level       Chains  Flops a chain       Flops in all    Lockup latches
   ==========  ======  ==================  ==============  ==============
   cgra_tile   2       2,037 and 2,038     4,075           2
   cgra_array  16      2,394 to 2,395      38,319          35
   ==========  ======  ==================  ==============  ==============

Of the array's 35 lockup latches, 16 sit inside the tiles, 16 at the tiles'
scan inputs and 3 after the axi_clk flops of chains 0, 1 and 15. The tracer
refused a tile netlist with one SI pin rewired::

   scan_out[0]: loop through bank[1]$_DFF_P_
   676 scan cells are on no chain, the first bank[2]$_DFF_P_

The abstract check passed on both levels (345 ports of the tile, 352 of the
array, whose two supplies were held against 15,130 shapes of their straps)
and refused a tile abstract with bank_data[0] moved from M5 to M4.

``make check-view-timing`` timed the top in func mode with the tile flat and
through its Liberty view, one session for each corner and model (20 s flat,
3 s through the view). Over the 2,599 timed tile ports the view gave between
6.6 ps less and 1.1 ps more slack than flat timing (Table 2). The check
refused the slow corner timed through the tile's fast view, which gave up to
283.8 ps more setup slack at 1,356 ports.

.. table:: Table 2. View minus flat slack over every tile port, ps

   ======  ======  ==============
   Corner  Check   Range
   ======  ======  ==============
   SS      setup   -1.3 to +1.1
   SS      hold    -0.9 to +0.7
   FF      setup   -6.6 to +0.7
   FF      hold    -4.9 to +0.7
   ======  ======  ==============

The hand-off's SDC, Liberty and GDS were not read back by another tool, and
the scan definitions were not run through the scan shift bench. The test top
whose chains start in the tile passed, but no routed top with that order
existed for this run.
