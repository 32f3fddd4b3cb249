===========================================================
R19: whole sign-off of the 1,000 MHz grade, clean checkout
===========================================================

``make signoff GRADE=1000 THREADS=7`` ran on the same clean clone of commit
ff45c52 as R18, 100 s after it, into the grade's own folders
(``build/cgra_tile_1000``, ``build/cgra_array_1000``,
``build/checks_1000``, ``build/handoff_1000`` and
``build/signoff/*_1000``). It took 96 min 51 s with no failed step. Table 1
gives each step of ``build/signoff/logs_1000/summary.txt``.

.. table:: Table 1. Steps of the whole run

   =====================  ========  ===============================================
   Step                   Wall (s)  Result
   =====================  ========  ===============================================
   tile-flow              139       cgra_tile from synthesis to GDS and views
   top-flow               463       cgra_array to GDS, views, 16 chains traced
   handoff                110       23 files in build/handoff_1000, abstracts checked
   check-scan-chains      8         chain tracer, and a rewired SI refused
   netlist-sims           36        scan 10/10 and 80/80, four-state 10/10 and
                                    11/11, MBIST through the TAP at 1.000 ns 5/5
   flat-timing            1495      every mode passes at both corners
   view-timing            77        pass, view minus flat -1.7 to +1.2 ps
   signoff-tile           2387      SIGNOFF PASS, beside the steps above
   signoff-top            3260      SIGNOFF PASS, after the tile's run
   check-targets          25        34 passed, 0 failed
   =====================  ========  ===============================================

The summary lines of the two sign-off runs were::

   SIGNOFF PASS cgra_tile_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_array_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

1 Figures
=========

The run's figures are in ``runs/signoff.csv`` under the names
cgra_tile_1000 and cgra_array_1000. Table 2 sets them beside the 900 MHz
grade's (R18).

.. table:: Table 2. Sign-off figures of both grades

   =========================  ==========  ==========  ==========  ==========
   Figure                     tile, 900   tile, 1000  top, 900    top, 1000
   =========================  ==========  ==========  ==========  ==========
   setup slack at SS (ps)     +54.1       +34.5       +86.6       +46.0
   hold slack at FF (ps)      +10.9       +9.2        +8.7        +7.0
   power, workload (mW)       8.108       9.145       117.06      128.36
   IR drop, worst rail        0.29%       0.29%       1.31%       1.40%
   die area (um2)             5,634       5,634       76,444      76,444
   placed instances           23,438      23,919      20,092      20,335
   SLVT share                 0%          0%          0%          4.23%
   hold buffers               n/a         n/a         1,622       1,507
   =========================  ==========  ==========  ==========  ==========

The tile closes at 1.000 ns with no SLVT cell, as R16 planned: synthesis at
the grade's period, LVT repair after the tree, and the 270-row outline, 62.6%
full at the floorplan. The top uses SLVT on 860 of its cells, freed only for
setup repair on the global routes. The top's IR drop at 1.25 times the
workload's power at 1,000 MHz is 2.11% with the tile's (check-targets), under
3%. The bench gives 16 FMAs per cycle and the 256-term reduction in 325
cycles, as at 900 MHz, since both count cycles.

Flat timing of both levels gave +24.4 ps of setup at SS and +0.8 ps of hold
at FF in func, capture and mbist, and +1,832.1 ps and +9.5 ps in shift. The
worst flat hold path is the load port's input into a stream slot, 6.2 ps
below the same path in the top's sign-off (+7.0 ps). Flat, the port's budget
counts from the mean arrival over every register, tiles included, while the
top's sign-off counts from the top's own registers (R15). How much of the
6.2 ps that accounts for was not measured apart. The
tile 3 to tile 4 corridor keeps +397.3 ps of setup on the chain and +441.2
ps on the neighbour link.

2 Worst paths
=============

From the sign-off reports, by ``scripts/path_excerpt.py``:

.. code-block:: text

   cgra_tile_1000, worst setup at SS (func mode): slack +34.5 ps
     startpoint  u_pe0.u_fma.stage3_magnitude[2]$_DFF_P_
     endpoint    u_pe0.u_fma.stage4_sticky$_DFF_P_
     launch clock at the startpoint       171.0 ps
     clock to output                       67.9 ps
     26 more cells                        844.8 ps   (largest: AO32x1 57.0, BUFx3 53.4, AO332x1 45.4)
     data arrival                        1083.5 ps
     capture clock at the endpoint       1143.5 ps
     clock uncertainty                    -30.0 ps
     clock reconvergence pessimism         21.0 ps
     library setup time                   -16.5 ps

   cgra_tile_1000, worst hold at FF (capture mode): slack +9.2 ps
     startpoint  bank_data[42] (input port clocked by clk)
     endpoint    bank[42]$_DFF_P_
     input delay, clock included           87.3 ps
     first cell (BUFx2)                    11.9 ps
     3 more cells                          25.0 ps   (largest: BUFx4 13.4, BUFx2 11.6)
     data arrival                         124.4 ps
     capture clock at the endpoint        101.4 ps
     clock uncertainty                      8.0 ps
     library hold time                      5.8 ps

   cgra_array_1000, worst setup at SS (func mode): slack +46.0 ps
     startpoint  scan_in[9] (input port clocked by clk)
     endpoint    g_tile[4].u_tile (the tile's view)
     input delay, clock included          907.1 ps
     first cell (BUFx6f)                   29.8 ps
     7 more cells                         151.9 ps   (largest: BUFx12f 28.3, BUFx12f 28.0, BUFx12f 27.7)
     data arrival                        1088.8 ps
     capture clock at the endpoint       1162.4 ps
     clock uncertainty                    -30.0 ps
     library setup time                     2.4 ps

   cgra_array_1000, worst hold at FF (capture mode): slack +7.0 ps
     startpoint  load_data[123] (input port clocked by clk)
     endpoint    u_load_port.g_slot[0].slot_beat[123]$_DFF_P_
     input delay, clock included          193.3 ps
     first cell (BUFx4)                    13.5 ps
     2 more cells                          21.8 ps   (largest: BUFx3 13.9)
     data arrival                         228.6 ps
     capture clock at the endpoint        209.2 ps
     clock uncertainty                      8.0 ps
     library hold time                      4.4 ps

The top's worst setup path is itself through a tile pin: scan_in[9] holds
500 ps of budget outside shift, and its wire runs through the port buffers
to tile 4. In flat timing, through the tiles' link and south input pins:

.. code-block:: text

   flat, worst setup at SS through a tile input pin: slack +304.5 ps
     startpoint  u_spine.bcast_data[9]$_DFF_P_
     endpoint    g_tile[7].u_tile/bcast[9]$_DFF_P_
     launch clock at the startpoint       362.8 ps
     clock to output                      126.2 ps
     11 more cells                        469.3 ps   (largest: INVx2 67.0, BUFx2 63.6, BUFx2 61.6)
     data arrival                         958.3 ps

   flat, worst hold at FF through a tile input pin: slack +49.9 ps
     startpoint  u_spine.g_bank[0].lane_word[42]$_DFF_P_
     endpoint    g_tile[0].u_tile/bank[42]$_DFF_P_
     launch clock at the startpoint       180.5 ps
     clock to output                       32.3 ps
     5 more cells                          43.8 ps   (largest: BUFx4 13.4, BUFx2 13.2, BUFx2 11.5)
     data arrival                         256.5 ps

3 Not checked here
==================

The release bars ran afterwards (R20). The grade has no mutant proofs or
tile merge runs of its own, since its RTL and bench are the 900 MHz grade's.
