==============================================================
R27: attempts 2 and 3, the tile's clock tree and its sizing
==============================================================

After attempt 1 (R26) was set aside, the layout levers of R25 remained.
Attempt 2 changes the tile's clock tree, attempt 3 the sizing of setup
repair; both are judged at the tile's sign-off power at the sustained
window, then at the tops. Commit 965898a holds attempt 2; attempt 3 was
run from a working copy and not committed.

1 Attempt 2: leaf clusters and leaf buffers of the tile's tree
==============================================================

Cause (R25): the tile's tree draws 1.98 mW of the tile's 10.83, from 207
buffers, 188 of them BUFx8 leaves with about 22 registers each. Of it,
0.73 mW is the buffers' internal power; the rest is the switching of the
clock nets, most of it the registers' pin capacitance, which the tree can't
change. Change: the tree builder fills leaf clusters up to 32 registers
within 40 um and drives them from BUFx4 (``-sink_clustering_size 32
-sink_clustering_max_diameter 40 -sink_clustering_buffer BUFx4``).
Expected: about half the buffers' internal power, 0.3 mW a tile.

.. table:: Table 1. The tile before and after attempt 2

   ====================================  ===============  ===============  ================  ================
   Figure                                900 MHz, R25     900 MHz, att. 2  1,000 MHz, R25    1,000 MHz, att. 2
   ====================================  ===============  ===============  ================  ================
   Clock buffers (leaves)                207 (188)        162 (151)        149 (130)         193 (169)
   Largest slew at a register (layout)   32.7 ps          65.4 ps          32.7 ps           65.3 ps
   Tree latency at SS (layout)           180 to 188 ps    178 to 187 ps    170 to 176 ps     225 to 239 ps
   Placed cells                          23,438           23,517           23,919            23,883
   Sign-off setup / hold                 +54.1 / +10.9    +50.0 / +10.1    +34.5 / +9.2      +38.1 / +10.0
   Sign-off verdict                      PASS (R25)       PASS (27)        PASS (R25)        PASS (27)
   Clock tree power                      1.983 mW         1.513 mW         2.278 mW          1.777 mW
   Registers' clock pins                 4.115 mW         4.198 mW         4.570 mW          4.645 mW
   Tile power, sustained, g_tile[7]      10.832 mW        10.492 mW        12.200 mW         11.852 mW
   ====================================  ===============  ===============  ================  ================

.. table:: Table 2. The tile's groups before and after attempt 2 (mW)

   =============  ========  ===========  =========  ============
   Group          900, R25  900, att. 2  1000, R25  1000, att. 2
   =============  ========  ===========  =========  ============
   clock network  6.098     5.711        6.848      6.422
   registers      1.476     1.511        1.655      1.686
   combinational  3.259     3.270        3.696      3.744
   total          10.832    10.492       12.200     11.852
   =============  ========  ===========  =========  ============

Measured: the tree fell by 0.47 mW at 900 MHz and 0.50 mW at 1,000 MHz,
more than expected, as the BUFx4 leaves switch less of their own
capacitance too; the registers' clock pins rose by 0.08 mW, since the
slower leaf edges (65 ps against 33 ps) cost internal power at each pin.
The tile saved 0.34 mW (3.1%) at 900 MHz and 0.35 mW (2.9%) at 1,000 MHz,
and both tiles passed sign-off (27 checks, record renewed). Other units
moved by under 0.03 mW each. At 1,000 MHz the tree's latency rose by some
55 ps: that grade's base tree had 130 leaves of up to 41 registers, the
new one 169 leaves of up to 32 on slower BUFx4 edges, and 7 levels against 5.

Worst paths, in the layout's final report at SS: at 900 MHz the neighbor
outputs ``nbr_out_data[8]`` (+34.7 ps), ``[19]`` and ``[3]``, against their
port budget; at 1,000 MHz ``nbr_out_data[11]`` (+22.4 ps), ``[20]`` and the
FMA's product stage ``u_pe1.u_fma.stage1_product_low[32]`` (+28.0 ps).
Sign-off over all modes gives +50.0 ps setup at SS and +10.1 ps hold at FF
at 900 MHz, +38.1 ps and +10.0 ps at 1,000 MHz.

2 Attempt 3: setup repair on failing paths alone
================================================

Cause: at the clock stage, setup repair sized 1,510 cells, 1,044 of them
up, most on paths that met (the layout tool says so), to mend 6 failing
endpoints. Change: the repair was told to change only the cells of failing
paths. It then sized 50 cells (47 up), and the layout's final setup slack
at SS was +32.5 ps against +34.7. Expected: 0.1 mW a tile.

Measured: the tile drew 10.509 mW against attempt 2's 10.492 (+0.017 mW).
The cells that the full repair sized down balanced those that it sized up,
so the change recovers nothing, and it was dropped.

3 The tops
==========

Every top was built again from the new tile's views (synthesis, placement,
tree, routing; the ECO tops by the ECO stage on the new base), and measured
for power and IR with each tile counted at its own run's power.

.. table:: Table 3. The tops before and after attempt 2, sustained window

   ============================  ============  ===============  ==============  =================
   Figure                        900 MHz, R25  900 MHz, att. 2  1,000 MHz, R25  1,000 MHz, att. 2
   ============================  ============  ===============  ==============  =================
   cgra_array, power_mw          139.793 mW    137.293 mW       153.882 mW      151.478 mW
   cgra_array_eco, power_mw      139.805 mW    137.305 mW       153.896 mW      151.492 mW
   Goal (900), base (1,000)      128.214 mW    128.214 mW       153.882 mW      153.882 mW
   Tiles, at their run's power   86.659 mW     83.937 mW        97.598 mW       94.819 mW
   SRAMs                         44.651 mW     44.654 mW        46.818 mW       46.825 mW
   Top's own logic               8.482 mW      8.702 mW         9.466 mW        9.834 mW
   of it, the top's clock tree   2.284 mW      2.588 mW         2.480 mW        2.931 mW
   Top's clock buffers (clk)     325           416              288             483
   IR drop tile + top, at 1.25x  2.14%         2.12%            2.36%           2.26%
   Setup at SS, layout's report  +86.5 ps      +150.4 ps        +44.2 ps        +36.3 ps
   ============================  ============  ===============  ==============  =================

The 900 MHz tops fell by 2.50 mW (1.8%), the 1,000 MHz tops by 2.40 mW,
and every IR figure stays under its limit (tile 0.29% and 0.30%, tops
1.40% and 1.50%). The tiles gave 2.72 and 2.78 mW; the top's own logic rose
by 0.22 and 0.37 mW, nearly all in its clock tree. The new tile views moved
the top's synthesis and placement, and its tree came out with 416 buffers
against 325 (latency at SS 230 to 411 ps against 182 to 364 ps, even on
jtag_tck, whose tree does not reach a tile); at 1,000 MHz the tile's tree
is also 55 ps later, and the top's tree took 483 buffers against 288. The
top's tree is thus the largest thing that the tile's views move at the top,
and no top lever was tried in this release's attempts. The 900 MHz tops'
hold buffers fell from 0.061 to 0.013 mW, with the hold margin unchanged.
The tops were then run for timing alone (``--only slack,electrical,
corners``, each in its own folder), which all four passed: setup at SS
+168.8 ps (cgra_array), +162.6 ps (cgra_array_eco), +41.0 and +41.1 ps at
1,000 MHz in func, capture and mbist, +1,846 ps or more in shift; hold at
FF +9.1, +9.1, +9.8 and +7.5 ps in every mode. The tiles give +50.0 ps
(900 MHz) and +38.1 ps (1,000 MHz) setup and +10.1 and +10.0 ps hold in
every mode, so both levels keep +10 ps of setup at SS at 900 MHz. The
paths that touch an SRAM pin (``scripts/sram_slack.py`` against release
1.2's runs) keep their slack in func, capture and shift, and the paths that
start at an SRAM in every mode, but **the paths that end at an SRAM in
mbist mode miss their release 1.2 slack**: +358.0 ps (cgra_array) and
+356.7 ps (cgra_array_eco) against +405.5 and +405.0 ps, from
``u_mbist.data_value`` to ``g_bank[4].u_sram.u_ram/wd_in[21]``, the write
data that one register drives into 512 SRAM pins. A timer session on both
tops' final databases (SS, ideal clocks, no derate) shows the cause: the
rebuilt top's synthesis gave that cone another form (OR2x4 and INVx5 where
1.2 had an INVx1 and an AND2x2) and repair a deeper buffer chain (six
rebuffers against five), 573 ps of arrival against 495 ps, since the flow
sees the path with some 400 ps to spare. It is a miss of the target checks
that the release must mend at its cause. The ECO record, the flat timing and the other
checks await the release run.

4 Result
========

Attempt 2 is the best of the three at 137.293 mW (cgra_array) and 137.305
mW (cgra_array_eco), 9.08 mW over the goals of 128.214 and 128.225 mW. The
goal stands in ``signoff/pending`` (``goals:power_goal_margin_mw``) with
this figure and what limits it: 4.2 mW of each tile's 10.5 is its
registers' clock pins, 2.26 mW of it on registers that hold their value by
a multiplexer, which only clock gating can cut, and that breaks the tile's
floorplan target while its outline is held (R26); and the goal counts the
SRAMs' 20.65 mW of Liberty power as changeable. No level's total power rose
in either grade.

5 Sign-off lines
================

Attempt 2, the tiles (whole runs with ``--record``) and the tops (power
and IR alone), commit 965898a::

   cgra_tile            SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
                        antenna, rebuilt, levels, faults, record        power_mw=10.492
   cgra_tile_1000       SIGNOFF PASS cgra_tile_1000: 27 passed; ...     power_mw=11.852
   cgra_array           PASS power 5 of 5, PASS ir 2 of 2               power_mw=137.29
   cgra_array_eco       PASS power 5 of 5, PASS ir 2 of 2               power_mw=137.3
   cgra_array_1000      PASS power 5 of 5, PASS ir 2 of 2               power_mw=151.48
   cgra_array_1000_eco  PASS power 5 of 5, PASS ir 2 of 2               power_mw=151.49
