==================================================================
R26: attempt 1, clock gates for the tile's enable registers
==================================================================

The first lever of R25: let synthesis put a clock gate in place of the
enable multiplexer of each set of registers that shares an enable, in the
tile only, so that the registers that hold their value in the sustained
window stop drawing clock pin power. The top is synthesized as before, so
that the 1.2 ECO applies to it unchanged. Commits c294cb0 (the synthesis
script's option) and e24aadf (the tile asks for it; the scan swap joins the
gates' test enable to scan_en). The RTL is unchanged.

Expected, from R25: the 2,221 registers that synthesis gates draw 2.26 mW
of clock pin power a tile in the window, and the tree below them about a
third of the tree's 1.98 mW; the 96 gates take some of it back.

1 What synthesis and the layout did
===================================

Synthesis put 96 ICGx1 gates over 2,221 of the 4,075 registers (at most 32
a gate): the two context stores (1,472), the partials (320), the chain
buffers (144), the merge's sums and flags (105), the switchbox's previous
broadcast and constant select (128) and small control sets. It removed the
enable multiplexers with them: 17,778 cells against 20,670, and an area
estimate of 2,700.9 um2 against 2,976.6 (9% less).

.. table:: Table 1. The tile, 1.2 flow against attempt 1, 900 MHz

   ==================================  ====================  ====================
   Figure                              R25 base              attempt 1
   ==================================  ====================  ====================
   Clock gates (sinks of clk)          2 (4,077)             98 (4,077)
   Clock buffers                       207                   297
   Hold buffers (clock stage)          872                   2,044
   Placed cells                        23,438                21,698
   Setup at SS, layout's final report  +44.8 ps              +30.5 ps
   Tile clock latency at SS            158.6 to 197.5 ps     162.1 to 212.5 ps
   Floorplan utilization (61 to 63%)   62.04%                56.86%
   Power, sustained, g_tile[7]         10.832 mW             8.153 mW
   ==================================  ====================  ====================

.. table:: Table 2. Breakdown before and after, tile at 900 MHz (mW)

   =====================  ========  =========  =======
   Unit                   R25 base  attempt 1  change
   =====================  ========  =========  =======
   PE0 context store      0.870     0.037      -0.833
   PE1 context store      0.870     0.037      -0.833
   PE0 accumulators       0.293     0.107      -0.186
   PE1 accumulators       0.287     0.124      -0.163
   merge                  0.693     0.580      -0.113
   chain buffers          0.177     0.095      -0.082
   clock tree             1.983     1.474      -0.509
   hold buffers           0.195     0.248      +0.053
   others                 5.464     5.451      -0.013
   total                  10.832    8.153      -2.679
   =====================  ========  =========  =======

The gated registers' clock pins fell from 2.26 to 0.25 mW and the tree by
0.51 mW with the 96 gates in it; the hold buffers rose by 0.05 mW. The tile
saved 2.68 mW (24.7%), or 21.4 mW over eight tiles, nearly twice the 11.6 mW
that the goal of R25 asks.

2 Checks
========

The gated tile's sign-off gave 27 passes, lock, rtl (the clock gates proved
against the RTL), equiv, mutants, gatesim, structure, crossings, slack and
every other check among them; only record failed, since cell_area_um2,
synth_cells and wire_length_um moved by more than 2% (3,362.4 against
3,526.9 um2, 17,778 against 20,670, 110,140 against 121,330 um), which a run
with ``--record`` renews. Sign-off setup slack +41.9 ps, hold +10.3 ps. The
own scan shift (10 of 10) and four-state reset (10 of 10) runs passed on its
final netlist, and eqcheck proved the stitched netlist equal to the RTL with
the synthesis stages' hints.

Continuous integration failed, in the floorplan check::

   FAIL  floorplan utilization 56.86% within 61..63%

The tile's outline (75.06 um square, 5,634 um2) was sized at 62% of its
logic and release 1.3 holds it, with the pins and the top's floorplan. With
9% less logic the outline is 56.9% used, and the floorplan target of the
specification (a square outline at 62%, set by die cost) fails.

3 Decision
==========

Attempt 1 is not taken into release 1.3: meeting the power goal this way
breaks the tile's floorplan target, and restoring 62% means a smaller
outline, which this release holds. ``TILE_CLOCK_GATING`` is left empty in
the ``Makefile``; the synthesis option and the scan swap's joining of gates'
test enables stay, unused by both levels. The figure stands as the measured
reason for a later release that may gate these registers (in the RTL or by
synthesis) and size the tile's outline again: 2.68 mW a tile at 900 MHz,
21.4 mW of the array's 139.8.

At the top, the gated tile's views moved the top's synthesis and placement,
and its clock tree came out with 478 buffers against 325, the setup slack
at SS at +59.3 ps against +86.5 ps in the layout's final report.
The top's tree answers to small changes in the tile's views (R27).
