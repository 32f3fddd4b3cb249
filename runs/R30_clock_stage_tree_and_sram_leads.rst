=============================================================
R30: the top's clock stage, its 1,000 MHz tree and SRAM leads
=============================================================

Release 1.3 left two points on the top's clock stage. At 1,000 MHz the
top's own tree came out with 483 buffers against 332 at 900 MHz, and drew
0.45 mW more than in release 1.2, with no cause traced. The paths that
start at an SRAM (``rd_out`` into the spine's ``bank_word`` registers) kept
only 2.8 ps over their release 1.2 slack at 900 MHz, and nothing in the
layout held them. This run traces the first to its cause, makes the stage
hold the second, and measures both on R29's placements.

R29's ``place.odb`` of each top was copied into the build with its
stitched scan chains and the tile's views, and the clock stage was run on it
with ``make clock-top GRADE=900`` (then ``GRADE=1000``), ``THREADS=4`` and
``-o`` on the copied ``place.odb``. Run so, the unchanged stage wrote R29's
``clock.def`` again byte for byte in both grades, so R29's clock stage is
the reference below. Commits fc8cee0, dd87e16 and 73d58dd hold the change,
and 13386ca the script that measures the tree's power.

1 Cause of the larger tree
==========================

The extra buffers are the tree builder's own. It reported 483 buffers and
374 leaf buffers at 1,000 MHz, against 332 and 253 at 900 MHz::

   1,000 MHz  Created 483 clock buffers.  Leaf buffers 374
              Fanout distribution ... 7:12, 8:33, 9:19, ... 22:30, 23:40, 24:9 ...
     900 MHz  Created 332 clock buffers.  Leaf buffers 253
              Fanout distribution ... 25:23, 26:25, ... 32:13, 33:13, 34:10 ...

The SRAM moves add eight buffers in both grades, the load port's gates
none, and repair none on the clock nets. The 1,000 MHz tree drove every
leaf at the sharpest slew that it aims at (36.4 ps at a register against an
aim of 36.5 ps, where the 900 MHz tree reached 43.4 ps), and so halved its
clusters behind the clock gates. Table 1 gives where the buffers sit, from
the clock databases of R29.

.. table:: Table 1. Buffers of the clk tree by branch in R29, with registers per leaf

   =====================================  ==============  ==============
   Branch                                 900 MHz         1,000 MHz
   =====================================  ==============  ==============
   ungated (with the SRAM buffers)        164, 24.2       192, 21.3
   result buffer entries (16 gates)       61, 23.1        111, 10.9
   address generators' data (8)           26, 26.9        44, 14.2
   spine bank words (8)                   25, 25.6        40, 15.5
   spine lane words (8)                   23, 32.0        38, 17.1
   spine beat hops (3)                    18, 25.6        28, 15.4
   load port slots and beat (3)           18, 25.6        29, 14.8
   other gates (3)                        3, 32.0         9, 13.7
   total                                  338             491
   =====================================  ==============  ==============

The grades' constraints differ only in the period (1111 and 1000 ps) and in
the SRAM budgets, which apply at 900 MHz alone. Their tiles differ in the
insertion delay of their timing views, 213.9 ps at SS at 1,000 MHz against
164.5 ps, and the top's tree balances its registers against the tiles'
early pins with it (registers at 389.0 ps at SS against 335.9 ps). The tree
was built alone for every mix of placement, constraints and tile views
(Table 2). No one input makes the difference, and the count moves with how
deep the tree has to be.

.. table:: Table 2. The builder's buffers for each mix of inputs

   ==========  ===========  ==========  =======
   Placement   Constraints  Tile views  Buffers
   ==========  ===========  ==========  =======
   900         900          900         332
   900         1000         900         333
   900         900          1000        332
   900         1000         1000        438
   1000        900          900         376
   1000        900          1000        413
   1000        1000         900         409
   1000        1000         1000        483
   ==========  ===========  ==========  =======

The builder keeps part of the skew limit back for what legalizing and
routing add to a tree whose sinks are skewed on purpose (here the tiles'
pins), and reported 47 ps kept back at 900 MHz and 52 ps at 1,000 MHz,
which took up the whole limit of 30 ps in both grades. With no room left it
squeezes its own skew, and past some point it does so by sharpening every
leaf. The 900 MHz tree sits just short of that point (Table 3).

.. table:: Table 3. The builder's buffers against the skew limit

   ==========  ==========  ==================  ==============================
   Grade       Limit (ps)  Buffers             Largest slew at a register
   ==========  ==========  ==================  ==============================
   900 MHz     20          468                 36.5 ps
   900 MHz     25          329                 43.5 ps
   900 MHz     30          332                 43.4 ps
   900 MHz     111.1       332                 43.7 ps
   1,000 MHz   30          483                 36.4 ps
   1,000 MHz   40          320                 43.6 ps
   1,000 MHz   50          320                 43.6 ps
   1,000 MHz   100         320                 43.6 ps
   ==========  ==========  ==================  ==============================

A tree built for skew alone, without timing the data paths, also took 320
buffers at 1,000 MHz. Setting the slew or the leaf clusters instead gave
371 to 457 buffers and was dropped.

2 Fix of the tree
=================

The skew limit is now a tenth of the period (111.1 ps and 100 ps), so the
part that the builder keeps back fits with some 50 ps to spare. With it
the builder found nothing to gain by skew on purpose in either grade and
built a balanced tree. At 900 MHz it builds nearly the same tree as before
(332 buffers, latency 163.0 to 350.3 ps at SS), and at 1,000 MHz 320
buffers with 243 leaves.

3 SRAM read leads
=================

The slack of the read paths at SS is the SRAM's clock-to-output against
how far the SRAM's clock leads the first of its ``bank_word`` registers.
R29's leads were measured on its ``clock.odb`` of each grade with
placement estimates at the slow corner, as the stage measures them, and
are kept in ``flow/cgra_array/clock.tcl`` as floors, rounded down to a
tenth of a ps (Table 4). On R29's ``final.odb`` with its extracted
parasitics they read within 3.2 ps of these (``g_bank[4]`` at 900 MHz,
43.2 ps).

.. table:: Table 4. Floors of the SRAM read leads at SS (ps), from R29's clock stage

   =========  =======  =========
   SRAM       900 MHz  1,000 MHz
   =========  =======  =========
   g_bank[0]  52.6     46.9
   g_bank[1]  56.4     83.7
   g_bank[2]  46.7     55.2
   g_bank[3]  62.4     77.3
   g_bank[4]  46.4     73.5
   g_bank[5]  119.0    86.5
   g_bank[6]  51.9     88.1
   g_bank[7]  77.3     53.9
   =========  =======  =========

Each SRAM is moved up the tree until it also leads its ``bank_word``
registers at the slow corner by 5 ps over its floor, beside the fast-corner
lead of 30 ps over its address and data registers, and both targets are
measured again after each level. The 5 ps cover what the later steps (the
other SRAMs' moves, the load port's gates, legalizing and repair) took off
the leads, 4.5 ps at most. At the end the stage writes each SRAM's leads
and read slack to ``reports/clock_sram_leads.rpt`` and fails if a lead at SS
is under its floor.

The first form of this (commit dd87e16) held every floor but moved the SRAMs'
buffers higher, and each hung its long input wire on a trunk of the tree.
At 1,000 MHz the registers came out 14 ps later at SS (396.4 ps) and setup
at the stage fell to +9.1 ps. Commit 73d58dd clocks each SRAM through two
buffers of its own, one beside its pin and a feeder that moves up the tree
and is placed beside the driver of each net that it joins, so the long wire
hangs on the feeder alone. The registers went back to 381.6 ps, and every
SRAM's clock pin keeps a 37 ps edge, where a single buffer beside the
driver had left edges of up to 99 ps.

4 Results
=========

Table 5 compares R29's clock stage with the stage at commit 73d58dd on the
same placements. The tree's power was measured with
``scripts/clock_tree_power.tcl`` at the typical corner with the activity of
R29's sign-off run of the grade, on each stage's DEF with placement
estimates; it counts the buffers of all three clocks' trees and the clock
gates. The SRAM path slacks come from a timer session on each clock
database (SS, the plain period check without the layout's budgets).

.. table:: Table 5. The clock stage on R29's placements, before and after

   ====================================  ============  ============  ============  ============
   Figure                                900, R29      900, R30      1000, R29     1000, R30
   ====================================  ============  ============  ============  ============
   Buffers built by the tree builder     332           332           483           320
   Buffers on the clk tree               338           346           491           335
   Clock tree power, clock stage         2.421 mW      2.452 mW      3.040 mW      2.671 mW
   Registers at SS, mean and spread      335.9, 71.0   332.3, 27.2   389.0, 53.0   381.6, 44.0
   Hold buffers                          1,048         952           1,092         888
   Setup at SS (stage's report)          +107.3 ps     +113.2 ps     +11.3 ps      +27.7 ps
   Hold at FF (stage's report)           +9.6 ps       +10.1 ps      +10.1 ps      +10.0 ps
   Into the SRAMs, setup at SS           +429.0 ps     +416.7 ps     +117.9 ps     +114.5 ps
   Into the SRAMs, hold at FF            +20.3 ps      +21.8 ps      +18.0 ps      +22.5 ps
   SRAM to bank_word, setup at SS        +842.7 ps     +856.9 ps     +734.0 ps     +735.6 ps
   From the SRAMs, any end, setup SS     +746.0 ps     +755.2 ps     +640.9 ps     +636.6 ps
   Least SRAM read lead over its floor   0.0 ps        2.9 ps        0.0 ps        6.8 ps
   ====================================  ============  ============  ============  ============

The 1,000 MHz tree lost 156 buffers and 0.369 mW at the clock stage; with
the skew limit alone it drew 2.616 mW, and the eight feeders and the SRAMs'
higher taps cost the rest. At 900 MHz the feeders add 0.031 mW. Table 6
gives each SRAM's leads after the change; the stage's own report lists the
same.

.. table:: Table 6. SRAM leads (ps) and read slack at SS in R30

   =========  ========  =====  ========  ========  =========  =========  =====  ========  ========  =========
   SRAM       900 SS    floor  900 FF    900 FF    900 words  1000 SS    floor  1000 FF   1000 FF   1000 words
              (read)           (read)    (write)   slack      (read)            (read)    (write)   slack
   =========  ========  =====  ========  ========  =========  =========  =====  ========  ========  =========
   g_bank[0]  60.5      52.6   37.2      37.1      857.2      53.7       46.9   33.9      33.4      735.6
   g_bank[1]  64.9      56.4   39.4      34.6      864.2      131.4      83.7   79.8      77.9      813.5
   g_bank[2]  56.3      46.7   33.6      39.3      856.9      84.3       55.2   50.0      49.7      771.3
   g_bank[3]  88.0      62.4   54.0      54.8      886.0      100.4      77.3   60.2      64.3      786.0
   g_bank[4]  72.3      46.4   47.7      46.1      870.8      90.7       73.5   53.2      55.3      775.1
   g_bank[5]  121.9     119.0  73.5      71.6      913.5      107.9      86.5   62.8      66.6      792.7
   g_bank[6]  61.9      51.9   38.3      36.6      861.2      116.1      88.1   70.8      71.7      798.0
   g_bank[7]  87.6      77.3   53.8      57.2      887.0      77.7       53.9   47.1      53.8      767.3
   =========  ========  =====  ========  ========  =========  =========  =====  ========  ========  =========

5 Not checked and weak points
=============================

Only the clock stage was run. Routing, sign-off and its power were not, so
the release's figures (sign-off setup, hold, power and the target checks)
await the next whole run. The leads are held at the clock stage with
placement estimates, and routing moved them by up to 3.2 ps in R29.

Several floors are R29's accidents rather than needs. ``g_bank[5]`` at
900 MHz had been moved five levels for its fast-corner lead and left
119.1 ps at SS. It now takes the full six levels that the stage allows and
holds its floor by 2.9 ps, so a new tile or placement can fail the stage
there. The floors also read up to 0.7 ps higher in a session of their own
than the stage reads on the same database, which the 5 ps margin covers.

The paths from the SRAMs to the MBIST comparators have no floor. At
1,000 MHz the worst of them lost 4.3 ps against R29 while every
``bank_word`` lead rose.

The builder's threshold between its two kinds of tree was found by trial,
not from its documentation. At a tenth of the period it may spend skew on
purpose in a later release, which it declined here, and the hold repair
after it would then carry the cost.
