==========================================================
R16: 1,000 MHz grade, the tile's stages at placement
==========================================================

The 1,000 MHz grade takes the same RTL and outline as the 900 MHz grade with
a 1.000 ns core clock. The tile had +54.1 ps at 1.111 ns with no SLVT cell
(R05), so its own paths needed about 57 ps more. This record reads the
tile's paths at placement, stage by stage, and sets the plan from them.

Two runs went through routing before this record was written, and both
are listed here for what they showed. In the first, synthesis had not read
the grade's constraints (the grade's mode file sources the level's shared
file, which synthesis was not allowed to read), so it mapped the adders as
ripple chains for an unconstrained clock. After the tree the worst path
needed 1,341.8 ps. Repair closed it at +13.4 ps with 23.0% SLVT, and the
routed tile ended at +11.7 ps with 21.9% SLVT and 25,783 cells. In the
second, synthesis read the grade's constraints, and the routed tile reached
+29.2 ps with no SLVT cell. Its outline, sized from the new netlist, grew to
272 rows and a 75.6 um die (5,715 um2, over the 5,700 um2 bound), so the
outline is now frozen at the 900 MHz grade's 270 rows. The figures below
come from the flow of 0cd3998 with that outline.

1 Stages at placement
=====================

Table 1 gives the worst setup path into each stage at SS, from
``flow/lib/stage_paths.tcl`` on the placed tile with placement parasitics
and an ideal clock, read by ``scripts/stage_table.py``. Ends counts the
endpoints with less than 100 ps of slack, 10% of the period. Depth counts
cells, and the wire share is the wire delay over the path's delay. The first
four figures are the 900 MHz netlist's, the last four the 1,000 MHz
netlist's.

.. table:: Table 1. Worst path into each stage at placement, 1.000 ns, SS (900 MHz netlist, then 1,000 MHz netlist)

   ==================================  ====  =====  =====  ====  ====  ======  =====  ====
   Stage                               Ends  Slack  Depth  Wire  Ends  Slack   Depth  Wire
   ==================================  ====  =====  =====  ====  ====  ======  =====  ====
   Multiplier, partial products        87    -69.1  28     1%    73    +33.2   26     1%
   Multiplier, final add               33    -65.9  32     0%    18    +20.1   26     0%
   Alignment shifter                   0     289.5  15     0%    0     +330.8  16     0%
   Alignment and add                   150   -55.0  31     0%    87    +46.9   27     0%
   Normalize                           60    -48.6  28     0%    8     +52.5   26     1%
   Round and result                    66    -26.6  27     0%    18    +89.9   21     0%
   Accumulate feedback                 13    42.8   17     0%    0     +123.0  21     0%
   Switchbox hop (from nbr_in_valid)   0     276.5  3      6%    0     +263.9  3      10%
   Context store read                  0     169.8  13     5%    0     +266.7  11     6%
   Merge adders                        283   -67.0  25     0%    57    +51.5   20     0%
   Merge control and sums              0     427.7  9      5%    0     +568.0  8      0%
   Chain skids (from chain_out_ready)  0     130.4  8      12%   0     +118.8  10     5%
   ==================================  ====  =====  =====  ====  ====  ======  =====  ====

The 900 MHz columns time R13's placed tile against the grade's constraints.
The stages within 10% of the period are the multiplier's two halves, the
alignment and add, normalize, rounding and the merge's adders, each 20 to
32 cells deep with almost no wire delay. The alignment shifter, the
accumulate feedback, the switchbox hop and the context store read keep at
least 123 ps. The worst path of the grade's netlist at placement, into the
multiplier's final add:

.. code-block:: text

   Startpoint: u_pe0.u_fma.stage1_product_low[12]$_DFF_P_
   Endpoint:   u_pe0.u_fma.stage2_product[43]$_DFF_P_
       65.8    65.8 v  stage1_product_low[12]/QN (SDFHx1)
       36.2   102.1 v  _30085_/Y (OR2x2)
      ...  24 cells, mostly FAx1 and AOI/OA carry logic, 924.7 ps of cells, 2.2 ps of wire
              926.5    data arrival time
      -30.0   970.0    clock uncertainty
      -23.4   946.6    library setup time
               20.1    slack (MET)

2 What each means can give
==========================

Synthesis at the grade's period is the largest gain. The same RTL mapped for
1.000 ns has its worst stage at +20.1 ps at placement, against -69.1 ps for
the 900 MHz netlist, for 2.3% more cells after synthesis (21,149 against
20,670).

SLVT, up to 28% of cells, recovered 355 ps in the first run above (from
-341.8 ps to +13.4 ps after the tree, with sizing) at 23.0% of cells. The
flow frees it only for ends that LVT repair leaves failing.

Sizing and buffering in LVT after the tree took the second run from
+16.5 ps at placement to +27.3 ps, with no SLVT cell.

PE placement regions cannot give more than the wire delay of the stages
that bind, which is under 10 ps on every path of Table 1 within 10% of the
period. No region is set.

Useful skew could move time from the alignment and add (+46.9 ps) to the
multiplier's final add (+20.1 ps) across the stage2_product registers, about
13 ps at best. The tree builder's own skew is left to do this.

The link budgets are re-derived with the sums of the constraints at 1.000 ns
(specification, section 8.2): 230 ps from the source register to the east
pin, 150 ps in the channel, 500 ps from the west pin to the register, and
90 ps left for skew and the derates. The south ports keep half the cycle,
500 ps. At placement the chain skids keep +118.8 ps and the switchbox hop
+263.9 ps against these budgets.

3 Plan
======

Synthesize each grade at its own period, repair in LVT after the tree, free
SLVT only for ends that are still failing, keep the 270-row outline and no
placement regions, and route. With the outline frozen, the flow of 0cd3998
gave +23.1 ps of setup at SS and +10.0 ps of hold at FF in the flow's own
timing, with no SLVT cell and 23,919 cells. Sign-off figures come from the
grade's whole run.
