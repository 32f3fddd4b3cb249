===========================================================
R25: the power base of release 1.3, on the 1.2 databases
===========================================================

Release 1.3 recovers power at the sustained covariance workload. Its base is
the routed and signed-off databases of release 1.2 (run R24, commit
8a324a2, both grades), measured again by sign-off with two changes to the
configurations and none to the layout (commit 9895919):

- The power window. The power and IR figures of releases 1.0 to 1.2 average
  the whole workload run (0 to 3,371.3 ns at 900 MHz), of which the
  sustained covariance jobs are a third; bank loading, context writes, a
  reduction on an idle array and idle cycles are the rest. Each of the six
  configurations now sets ``[power] from_ns = "sustained_start_ns"`` and
  ``to_ns = "sustained_end_ns"``, the figures that the workload run prints:
  1,648.7 to 2,786.4 ns at 900 MHz and 1,484.0 to 2,508.0 ns at 1,000 MHz.
  **The power and IR figures of releases 1.0 to 1.2 (117.1 mW and 128.4 mW
  for the tops, 8.1 mW and 9.1 mW for the tile) were whole-run averages.**
- The tile's copy. The tile's own sign-off took its activity from
  ``g_tile[0]``, the head of the sum chain, whose chain input and pass path
  are idle, and the top counts each of its eight tiles at that run's power.
  The tile's design files now name ``g_tile[7]``, the tail, which carries the
  most chain traffic.

Runs: ``signoff run`` on ``cgra_tile`` and ``cgra_tile_1000`` (whole runs,
with ``--record``, so that the top's levels and power checks take them),
then ``--only power,ir`` on the four tops, each in its own folder, from the
1.2 databases; ``make power-tile-head`` for the tile at ``g_tile[0]``;
``make power-breakdown`` for the tables (``scripts/power_breakdown.py``,
with the clock pins' share from ``scripts/clock_pin_power.tcl``).

1 Power and IR drop
===================

.. table:: Table 1. Power and static IR drop, release 1.2 databases

   ================================  ====================  ====================  =====================  =====================
   Figure                            900 MHz, whole run    900 MHz, sustained    1,000 MHz, whole run   1,000 MHz, sustained
   ================================  ====================  ====================  =====================  =====================
   Tile, g_tile[0]                   8.108 mW (R24)        10.748 mW             9.145 mW (R24)         12.112 mW
   Tile, g_tile[7]                   not run               10.832 mW             not run                12.200 mW
   Top cgra_array (P)                117.064 mW            139.793 mW            128.361 mW             153.882 mW
   ECO top cgra_array_eco (P)        117.076 mW            139.805 mW            128.375 mW             153.896 mW
   IR drop, tile (limit 0.5%)        0.29%                 0.30%                 0.29%                  0.38%
   IR drop, top (limit 1.8%)         1.31%                 1.42%                 1.40%                  1.51%
   Tile + top at 1.25 x power        2.00%                 2.14%                 2.11%                  2.36%
   ================================  ====================  ====================  =====================  =====================

The whole-run columns are R24's sign-off runs; the sustained columns are
this run's. Each sustained tile run gave SIGNOFF PASS (27 checks; record
renewed with the new power_mw, the only figure that moved: 8.108 to 10.832
and 9.145 to 12.200 mW). The tops were run for power and IR alone, and each
counts its tiles at the sustained g_tile[7] power ("each cgra_tile counts
with the 10.83 mW of its own run"). Every IR figure stays under its limit
and the sum under 3% at 1.25 times the power, so the grid needs no mending.
The tail of the chain draws 0.8% more than the head (10.832 against 10.748
mW): in the sustained window the chain carries little.

The base power P of the 900 MHz tops is 139.793 mW (cgra_array) and
139.805 mW (cgra_array_eco); their goals for release 1.3 are
24.0 + 0.9 (P - 24.0) = 128.214 and 128.225 mW.

2 Where the power goes
======================

Table 2 gives each level's power by group and kind, Tables 3 and 4 by unit.
A register's clock pin is counted under the clock network, in the register's
own unit; the rest of the register's power under registers. The groups and
kinds add up to sign-off's power_mw in every configuration (the script fails
otherwise). "Added for macros" is what sign-off adds beyond the instances'
Liberty power: each tile at its own run's power and 3.0 mW for each SRAM
(``power.macro_mw``).

.. table:: Table 2. Power by group and kind (mW), sustained window

   ================  =========  ==============  ==========  ==============  ===============  ===================
   Group or kind     cgra_tile  cgra_tile_1000  cgra_array  cgra_array_eco  cgra_array_1000  cgra_array_1000_eco
   ================  =========  ==============  ==========  ==============  ===============  ===================
   clock network     6.098      6.848           5.589       5.598           6.155            6.166
   registers         1.476      1.655           1.325       1.326           1.484            1.486
   combinational     3.259      3.696           1.569       1.570           1.827            1.828
   macros            0.000      0.000           131.310     131.310         144.415          144.415
   internal          7.192      8.065           24.897      24.903          27.616           27.623
   switching         3.611      4.105           3.174       3.179           3.590            3.597
   leakage           0.029      0.030           1.063       1.063           1.078            1.078
   added for macros  0.000      0.000           110.659     110.659         121.598          121.598
   power_mw          10.832     12.200          139.793     139.805         153.882          153.896
   ================  =========  ==============  ==========  ==============  ===============  ===================

.. table:: Table 3. The tile's power by unit (mW), sustained window, g_tile[7]

   =================  =========  =========  ==========  ==========
   Unit               900 clock  900 total  1000 clock  1000 total
   =================  =========  =========  ==========  ==========
   PE0 multiplier     0.117      0.796      0.130       0.913
   PE0 adder path     0.264      0.962      0.294       1.070
   PE0 accumulators   0.197      0.293      0.219       0.323
   PE1 multiplier     0.117      0.864      0.130       0.964
   PE1 adder path     0.264      0.959      0.294       1.080
   PE1 accumulators   0.197      0.287      0.219       0.318
   PE0 switchbox      0.130      0.348      0.145       0.388
   PE1 switchbox      0.130      0.355      0.145       0.411
   PE0 context store  0.783      0.870      0.870       0.966
   PE1 context store  0.783      0.870      0.869       0.966
   context read-back  0.034      0.038      0.037       0.042
   merge              0.594      0.693      0.660       0.770
   chain buffers      0.153      0.177      0.170       0.196
   PE0 control        0.097      0.163      0.108       0.183
   PE1 control        0.088      0.152      0.098       0.168
   tile control       0.164      0.312      0.182       0.355
   hold buffers       0.000      0.195      0.000       0.216
   repair buffers     0.000      0.515      0.000       0.593
   clock tree         1.983      1.983      2.278       2.278
   total              6.098      10.832     6.848       12.200
   =================  =========  =========  ==========  ==========

.. table:: Table 4. The top's power by unit (mW), sustained window

   ============================  =========  =========  ==========  ==========
   Unit                          900 clock  900 total  1000 clock  1000 total
   ============================  =========  =========  ==========  ==========
   spine                         2.052      3.460      2.281       3.879
   load port                     0.028      0.032      0.031       0.036
   result buffer                 0.083      0.124      0.092       0.144
   address generators            0.098      0.245      0.109       0.275
   register block and AXI slave  0.458      0.524      0.510       0.582
   MBIST controller              0.107      0.206      0.119       0.224
   TAP                           0.002      0.004      0.002       0.004
   sequencer                     0.463      0.527      0.516       0.588
   resets                        0.012      0.014      0.014       0.015
   scan lockup latches           0.001      0.001      0.001       0.002
   hold buffers                  0.000      0.061      0.000       0.018
   repair buffers                0.000      1.000      0.000       1.219
   clock tree                    2.284      2.284      2.480       2.480
   unplaced                      0.000      0.000      0.000       0.000
   SRAMs                         0.000      44.651     0.000       46.818
   tiles                         0.000      86.659     0.000       97.598
   total                         5.589      139.793    6.155       153.882
   ============================  =========  =========  ==========  ==========

The "unplaced" row of the top holds 87 cells at 900 MHz and 86 at
1,000 MHz, all buffers that placement's repair put on the tiles' scan and
test nets and on the TAP's shift register, whose cones reach no register of
a unit; at the sustained window none of them moves. The script lists them
by name in ``build/power/cgra_array.rst``.

Largest shares, at 900 MHz:

- The tile's clock network is 6.10 of its 10.83 mW (56%): the registers'
  clock pins 4.12 mW (1.02 uW each on the free clock, and 0.98 uW behind
  the FMA's own clock gates, which stay open in the window) and the tree
  1.98 mW (207
  buffers, of which 1.16 mW is switching of the clock nets and so of the
  pins' capacitance).
- The two context stores are 1.74 mW (16%), 1.57 of it their 1,472 clock
  pins: they are written while a job is configured and read while it runs,
  but clocked every cycle. The merge (0.69 mW) and the partials (0.39 mW of
  the accumulators' clock pins) are the same kind.
- The datapath (multipliers and adder paths) is 3.58 mW, three quarters of
  it combinational: the operands change every cycle.
- Repair and hold buffers are 0.71 mW.
- At the top, the SRAMs take 44.65 mW, more than the 24.0 mW that the goal's
  formula sets aside for them: sign-off adds 3.0 mW for each SRAM to the
  2.58 mW that the kit's Liberty gives each one (its clock pin and
  accesses). Neither part changes with the layout. The tiles take 86.66 mW,
  the top's own logic 8.48 mW: the spine 3.46 mW (2.05 mW of it clock pins),
  the clock tree 2.28 mW and repair buffers 1.00 mW. The hold buffers draw
  0.06 mW, so PR-5's hold margin is worth little power at 900 MHz.

What the layout can change at 900 MHz is thus P less the SRAMs, 95.1 mW, of
which the eight tiles are 86.7 mW. The goal asks 10% of P - 24.0 = 115.8
mW, which is 11.6 mW or 12.2% of the power that the layout can change.

3 Levers, planned from the breakdown
====================================

.. table:: Table 5. Levers, with their cause and expected saving at 900 MHz

   ===================================  ==========================================  =====================================
   Lever                                Cause in the breakdown                      Expected saving
   ===================================  ==========================================  =====================================
   Clock gates for enable registers     4.12 mW of clock pins in the tile; 2,221    about 2 mW a tile, 16 mW at the top
   (synthesis, tile)                    registers hold their value by a mux         (clock pins of the gated registers
                                                                                    2.26 mW, less the gates)
   Tile tree: larger leaf clusters,     1.98 mW, 194 BUFx8 leaves and branches,     0.3 mW a tile (the buffers' internal
   smaller leaf buffers                 22 sinks a leaf                             power), 2.4 mW at the top
   Sizing on paths that met             setup repair sized 1,510 cells, 1,044 up,   0.1 mW a tile
                                        mostly on paths that met
   Top tree and repair buffers          2.28 and 1.00 mW                            0.3 to 0.5 mW
   Hold buffers                         0.20 mW in the tile, 0.06 mW at the top     under 0.1 mW; PR-5's margin stays
   ===================================  ==========================================  =====================================

The first lever is the only one of the size of the target; the others add
up to about 3 mW.

4 RTL cause, for a later release
================================

The context stores, the merge's and the chain buffers' registers and the
partials hold their values by a multiplexer from their own output while
their clock runs every cycle. In the sustained window the registers that
synthesis can put behind a clock gate (2,221 of 4,075 in the tile) draw
2.26 mW of clock pin power a tile, 18.1 mW over the eight tiles, 13% of
P. Run R26 measures what gating them saves. The RTL stays locked in release
1.3 (PR-3), so this stands as the reason for a change of the RTL or of the
tile's outline in a later release.

5 Sign-off lines
================

The 1.2 databases with the window and g_tile[7], commit 9895919::

   cgra_tile            SIGNOFF PASS cgra_tile: 27 passed; ...          power_mw=10.832
   cgra_tile_1000       SIGNOFF PASS cgra_tile_1000: 27 passed; ...     power_mw=12.2
   cgra_tile, g_tile[0] PASS power (power alone)                        power_mw=10.748
   cgra_tile_1000, [0]  PASS power (power alone)                        power_mw=12.112
   cgra_array           PASS power 5 of 5, PASS ir 2 of 2               power_mw=139.79
   cgra_array_eco       PASS power 5 of 5, PASS ir 2 of 2               power_mw=139.8
   cgra_array_1000      PASS power 5 of 5, PASS ir 2 of 2               power_mw=153.88
   cgra_array_1000_eco  PASS power 5 of 5, PASS ir 2 of 2               power_mw=153.9

The first whole tile runs, without ``--record``, failed only record, on
power_mw (10.832 against the recorded 8.108, and 12.200 against 9.145).
