=========================================================
R18: whole sign-off of the 900 MHz grade, clean checkout
=========================================================

``make signoff THREADS=7`` ran on a clean clone of commit ff45c52, beside the
locked limits, with an empty ``build/``. The
1,000 MHz grade's run (R19) started 100 s later in the same clone, into
folders of its own. This one took 93 min 34 s. Table 1 gives each step of
``build/signoff/logs/summary.txt``.

.. table:: Table 1. Steps of the whole run

   =====================  ========  ===============================================
   Step                   Wall (s)  Result
   =====================  ========  ===============================================
   tile-flow              85        cgra_tile from synthesis to GDS and views
   top-flow               292       cgra_array to GDS, views, 16 chains traced
   handoff                121       23 files in build/handoff, abstracts checked
   check-scan-chains      7         chain tracer, and a rewired SI refused
   netlist-sims           39        scan 10/10 and 80/80, four-state 10/10 and
                                    11/11, MBIST through the TAP 5/5
   flat-timing            1588      FAIL: capture mode killed (see below)
   view-timing            102       pass, view minus flat -1.3 to +0.7 ps
   signoff-tile           2316      SIGNOFF PASS, beside the steps above
   signoff-top            3185      SIGNOFF PASS, after the tile's run
   check-targets          28        34 passed, 0 failed
   =====================  ========  ===============================================

The summary lines of the two sign-off runs were::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat timing step failed because the kernel's out-of-memory killer
stopped its capture-mode session (``Out of memory: Killed process 17097
(sta)``), while both grades' runs, a CI run and a clock-stage trial shared
the machine's 47 GB. The other three modes passed. ``make flat-timing
FLAT_MODES=capture THREADS=1`` in the same clone, after both grades' flat
timing had ended, passed with the figures of func mode. Nothing else ran
twice.

1 Figures
=========

The run's figures are in ``runs/signoff.csv``. Table 2 sets them beside
R13's.

.. table:: Table 2. Sign-off figures against R13

   =========================  ==========  ==========  ==========  ==========
   Figure                     tile, R13   tile, R18   top, R13    top, R18
   =========================  ==========  ==========  ==========  ==========
   setup slack at SS (ps)     +54.1       +54.1       +136.8      +86.6
   hold slack at FF (ps)      +10.9       +10.9       +8.6        +8.7
   power, workload (mW)       8.108       8.108       117.09      117.06
   IR drop, worst rail        0.29%       0.29%       1.31%       1.31%
   placed instances           23,438      23,438      20,223      20,092
   SLVT cells                 0           0           125         0
   hold buffers               n/a         n/a         1,752       1,622
   =========================  ==========  ==========  ==========  ==========

The tile is the same layout as R13's. The top's figures moved for two
reasons. Its load port's capture registers are now clocked no later than the
mean arrival, which saved 179 of the port's hold buffers (R17). Its setup
repair no longer frees the barred cells with SLVT (commit e0da2be). R13's
top had moved the path from result_ready to the credit counter of the
sequencer into SLVT, with xp-size cells among them. Nothing on that path
needs repair at the 10 ps margin now, so it stays in LVT and sets the
worst setup slack at +86.6 ps, and the top has no SLVT cell.

Flat timing of both levels gave +46.6 ps of setup at SS and +8.4 ps of hold
at FF in func, capture and mbist, and +1,846.3 ps and +9.8 ps in shift.
The tile 3 to tile 4 corridor keeps +490.2 ps of setup on the chain and
+457.6 ps on the neighbour link. The view check found the tile's views
within 0.7 ps of flat timing at every port and corner, now that both
sessions count the top's budgets from the same register (R15).

2 Worst paths
=============

From the sign-off reports (``timing/MODE/CORNER/{setup,hold}.rpt``, the
worst over the modes, by ``scripts/path_excerpt.py``):

.. code-block:: text

   cgra_tile, worst setup at SS (func mode): slack +54.1 ps
     startpoint  u_pe1.u_fma.stage2_addend_window[1]$_DFF_P_
     endpoint    u_pe1.u_fma.stage3_magnitude[70]$_DFF_P_
     launch clock at the startpoint       178.8 ps
     clock to output                       71.2 ps
     31 more cells                        932.8 ps   (largest: FAx1 44.5, AO331x1 43.0, AO331x1 42.1)
     data arrival                        1182.6 ps
     capture clock at the endpoint       1264.0 ps
     clock uncertainty                    -30.0 ps
     clock reconvergence pessimism         20.2 ps
     library setup time                   -17.4 ps

   cgra_tile, worst hold at FF (capture mode): slack +10.9 ps
     startpoint  bcast_data[1] (input port clocked by clk)
     endpoint    bcast[1]$_DFF_P_
     input delay, clock included           91.7 ps
     first cell (BUFx2)                    10.9 ps
     4 more cells                          29.6 ps   (largest: BUFx2 10.5, BUFx2 9.6, BUFx2 9.5)
     data arrival                         132.2 ps
     capture clock at the endpoint        107.2 ps
     clock uncertainty                      8.0 ps
     library hold time                      6.1 ps

   cgra_array, worst setup at SS (func mode): slack +86.6 ps
     startpoint  result_ready (input port clocked by clk)
     endpoint    u_sequencer.credits[4]$_DFF_P_
     input delay, clock included          825.9 ps
     first cell (BUFx3)                    19.3 ps
     12 more cells                        450.4 ps   (largest: FAx1 99.5, FAx1 52.5, FAx1 49.7)
     data arrival                        1295.7 ps
     capture clock at the endpoint       1435.0 ps
     clock uncertainty                    -30.0 ps
     library setup time                   -22.7 ps

   cgra_array, worst hold at FF (capture mode): slack +8.7 ps
     startpoint  g_bank[7].u_addr_gen.ram_wdata[21]$_DFF_P_
     endpoint    u_spine.g_bank[7].lane_word[25]$_DFF_P_
     launch clock at the startpoint       198.7 ps
     clock to output                       31.3 ps
     data arrival                         230.1 ps
     capture clock at the endpoint        229.3 ps
     clock uncertainty                      8.0 ps
     clock reconvergence pessimism        -22.4 ps
     library hold time                      6.5 ps

The worst paths through a tile's link or south input pins come from flat
timing in func mode (``build/checks/flat_func.log``), where the top's own
sign-off sees the tiles only as views:

.. code-block:: text

   flat, worst setup at SS through a tile input pin: slack +456.3 ps
     startpoint  u_spine.bcast_data[29]$_DFF_P_
     endpoint    g_tile[0].u_tile/bcast[29]$_DFF_P_
     launch clock at the startpoint       358.3 ps
     clock to output                       68.8 ps
     10 more cells                        506.1 ps   (largest: BUFx2 88.2, BUFx2 74.6, BUFx2 69.0)
     data arrival                         933.3 ps
     clock uncertainty                    -30.0 ps
     clock reconvergence pessimism         15.2 ps
     library setup time                   -22.5 ps

   flat, worst hold at FF through a tile input pin: slack +45.3 ps
     startpoint  u_spine.g_bank[6].lane_word[22]$_DFF_P_
     endpoint    g_tile[6].u_tile/bank[22]$_DFF_P_
     launch clock at the startpoint       187.2 ps
     clock to output                       33.2 ps
     6 more cells                          45.7 ps   (largest: BUFx2 11.0, BUFx2 9.5, BUFx2 9.5)
     data arrival                         266.1 ps
     clock uncertainty                      8.0 ps
     clock reconvergence pessimism        -11.9 ps
     library hold time                      5.9 ps

3 Not checked here
==================

The release bars ran afterwards (R20). The mutant proofs, the tile merge
testbench and its mutant run belong to CI and did not run here.
