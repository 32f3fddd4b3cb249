==========================================
R08: flat timing and the target checks
==========================================

``make flat-timing`` timed the routed top of R06 with the routed tile of R04
inside it, flat: both netlists linked, the top's parasitics read once and
the tile's once for each of the eight copies, every mode at SS and FF, one
session a mode (7 to 9 minutes and 4.5 GB each). No SDC name failed to
match. Every path met (Table 1).

.. table:: Table 1. Worst slack over the whole array, ps

   =======  ========  =======  ========  =======
   Mode     Setup SS  Hold SS  Setup FF  Hold FF
   =======  ========  =======  ========  =======
   func     46.6      25.9     364.3     7.2
   shift    355.8     29.1     640.3     8.4
   capture  46.6      25.9     364.3     7.2
   mbist    46.6      25.9     364.3     7.2
   =======  ========  =======  ========  =======

The worst setup path lies inside a tile (operand register to the FMA's
first stage). The worst hold at FF is a top-level scan input in shift. Of
the seven tile-to-tile hops, the neighbour link from tile 3 to tile 4
through the east corridor is the tightest for setup at +469.1 ps, and the
chain link from tile 1 to tile 2 the tightest for hold at FF at +85.6 ps.
The south-edge paths from the central row into the tiles hold by 33.4 to
57.0 ps at FF (tile 4 worst), with at least 457.6 ps of setup slack. Flat
hold inside a tile (7.2 ps) reads 3.7 ps worse than the tile's own sign-off
(10.9 ps), within the 10 ps hold margin that the tile keeps.

``make check-targets`` then measured the targets that sign-off does not.

.. table:: Table 2. Targets outside sign-off

   ===========================  ==============================  ==============
   Target                       Measured                        Limit
   ===========================  ==============================  ==============
   Tile utilization             62.0% at the floorplan          62% +- 1
   Tile outline                 75.06 um square, core 72.9 um   square
   Tile orientation             tiles 0 to 3 FS, 4 to 7 FN      by row
   Channels between tiles       10.044 um, no cells             at most 12 um
   SRAM in its tile's column    all eight                       inside
   SLVT share                   0% at both levels               at most 28%
   Scan balance                 tile 0.05%, top 0.04%           within 2%
   Instances, tile              23,438 (0.94 of the plan)       50,000
   Instances, top (own)         24,174 (1.61 of the plan)       30,000
   Bank read to operand         4 cycles on all 128 terms       at most 5
   ===========================  ==============================  ==============

The tile's utilization grows from 62.0% at the floorplan to 66.8% after the
clock tree, repair and hold buffers. The top's own instance count is 1.61
times the plan because of 5,490 hold buffers, 2,052 of them on scan inputs.
Flat timing was not seen to fail on a bad constraint or a negative slack,
since each run takes about nine minutes; its checks for missing inputs
were.
