==================================================================
R33: release 1.4 rebuilt from a clean clone, with its release bars
==================================================================

The release bars that R32 started at commit 693e312 left no verdict: the
machine that ran them was replaced, and its build folders went with it. This
run built release 1.4 again from the committed files. ``make signoff-grades
THREADS=12`` ran on a clean clone of commit 4a2dc64, beside the locked
limits, with an empty ``build/``, from 23:43 to 01:18: the 900 MHz
grade's whole run (``scripts/signoff_all.sh``) and then the 1,000 MHz
grade's, each rebuilding the tile and the top from the RTL to GDS, signing
both off with ``--record``, running the ECO stage on the routed top,
checking the ECO's frozen list, building the hand-off, running the own
checks of both tops and signing off the ECO top. Commit 4a2dc64 differs from
R32's commits only in ``runs/signoff.csv``, the ECO frozen lists and the
documents. The release bars (``make release-grades``) followed with nothing
else on the machine.

A continuous-integration run (``.ci/run`` on another clean clone of 4a2dc64,
empty ``HOME``, ``CI_CORES=2``) shared the machine with the first 18
minutes of the 900 MHz run and passed in 1,049 s (exit 0).

1 Steps and memory
==================

Table 1 gives the steps of ``build/signoff/logs*/summary.txt``: wall time,
the peak resident memory of the step's largest process, and the machine's
peak memory in use while the step ran (sampled every 10 s). The machine
has 47 GB and no swap; the most in use was 25.4 GB, while the 900 MHz
tile's sign-off and flat timing ran beside the continuous-integration run.

.. table:: Table 1. Steps of the whole runs: wall time (s), largest process (GB), machine (GB)

   =====================  ========================  ========================
   Step                   900 MHz                   1,000 MHz
   =====================  ========================  ========================
   tile-flow              32, 0.9, 0.9              33, 0.9, 1.2
   top-flow               83, 1.5, 11.5             98, 1.4, 11.5
   check-scan-chains      1, 0.1, 0.0               2, 0.1, 0.0
   power-sources          1, 0.0, 0.0               1, 0.0, 0.0
   netlist-sims           9, 0.9, 10.2              9, 0.9, 10.2
   signoff-tile           496, 3.4, 25.4            412, 3.5, 16.2
   flat-timing            832, 3.0, 25.4            750, 3.1, 16.2
   flat-timing-untimed    145, 2.5, 8.3             168, 2.6, 3.2
   view-timing            18, 1.2, 4.0              18, 1.2, 1.4
   eco-flow               44, 1.8, 10.4             44, 1.8, 9.6
   eco-frozen             0, 0.0, 0.0               0, 0.0, 0.0
   handoff                21, 0.6, 14.5             26, 0.6, 15.0
   eco-sims               36, 0.9, 18.5             40, 0.9, 17.9
   signoff-top            686, 7.2, 21.5            797, 7.2, 20.4
   eco-flat-timing        741, 3.0, 21.5            917, 3.1, 20.4
   check-targets          10, 0.4, 3.5              9, 0.4, 1.1
   signoff-eco            769, 7.9, 23.2            847, 8.2, 22.4
   eco-check-targets      9, 0.4, 0.7               7, 0.4, 0.8
   =====================  ========================  ========================

The last lines of the two summaries, with each configuration's summary line::

   cgra_tile: SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   cgra_array: SIGNOFF PASS cgra_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   cgra_array_eco: SIGNOFF PASS cgra_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole sign-off, 900 MHz grade: 0 failed steps, 45 min 51 s at commit 4a2dc64

   cgra_tile_1000: SIGNOFF PASS cgra_tile_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   cgra_array_1000: SIGNOFF PASS cgra_array_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   cgra_array_1000_eco: SIGNOFF PASS cgra_array_1000_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   whole sign-off, 1000 MHz grade: 0 failed steps, 49 min 29 s at commit 4a2dc64

Every step passed in both grades, ``eco-frozen`` included: the ECO of each
grade removed and added the cells that the committed frozen lists name
(31 and 43 exceptions), which holds only when the ECO's start layout gives
the cells the names that they had in R32.

2 Figures against R32
=====================

Every figure that the sign-off command records came out as in R32: the six
``--record`` runs left ``runs/signoff.csv`` unchanged (the clone stayed
clean, ``git status`` empty), and that file holds R32's figures (commit
693e312). The power breakdowns of this run's sign-off runs (``make
power-breakdown`` and ``make power-compare``, both grades, base and ECO
tops) gave every row of R32's Tables 9 to 14 to the last digit, compared
line by line. Flat timing gave R32's figures in all four modes at both
corners (Table 2, from ``build/checks*/flat_*.log``), every register clock
pin timed, and the sessions with scan_en held at the port failed as they
must, with 28,624 of 38,390 register clock pins untimed on the 900 MHz top.

.. table:: Table 2. Flat timing, worst over the four modes

   ====================  ==============  ==============  ====================  ==========================
   Top                   Setup at SS     Hold at FF      Register clock pins   Without a clock edge
   ====================  ==============  ==============  ====================  ==========================
   900 MHz               +29.5 ps        +10.3 ps        38,390                0
   900 MHz, ECO          +29.5 ps        +10.3 ps        38,395                0
   1,000 MHz             +27.8 ps        +8.5 ps         38,392                0
   1,000 MHz, ECO        +27.8 ps        +7.8 ps         38,397                0
   ====================  ==============  ==============  ====================  ==========================

The SRAM read leads of both tops' clock stage
(``reports/clock_sram_leads.rpt``) gave R32's Table 7 again. R32's Tables
3 and 7 to 15 (figures, SRAM leads, flat timing, power against release 1.3
by group and unit, area) thus hold for this run as compared here. Its
Tables 4 to 6 (the tile's gates, tree and hold buffers, the worst paths
into the gate enables, the top's tree) were not read again in this run.

3 Registers untimed with scan_en at the port
=============================================

R32 said that the 10,856 registers that the flat sessions of releases 1.0
to 1.3 left untimed in shift were those behind the FMAs' own gates. The
negative session, ``make flat-timing-untimed-negative``, now writes every
register clock pin that it finds without a clock edge and counts them by
unit (``scripts/untimed_units.py``, commit f59fe7d). Run on this
run's 900 MHz top, it gives Table 3.

.. table:: Table 3. Register clock pins without a clock edge, shift at SS with scan_en held at the port, 900 MHz top

   ==================================  =========  ====================================
   Unit                                Pins       Behind
   ==================================  =========  ====================================
   tiles, other than the FMAs          17,768     synthesis' gates, 2,221 a tile
   tiles, FMAs                         7,416      the FMA's own gates, 927 a tile
   top, spine                          1,440      the RTL's gates
   top, result buffer                  1,072      the RTL's gates
   top, address generators             512        the RTL's gates
   top, load port                      416        the RTL's gates
   in all                              28,624
   ==================================  =========  ====================================

The RTL's own gates, the FMAs' and the top's, hold 7,416 + 3,440 = 10,856
registers, the count that the session gave on release 1.3's top (R32,
section 5). The RTL and its gates are those of release 1.3, so the 10,856
were these registers, of which 3,440 are the top's; the release 1.3
databases themselves were not counted again by unit. The 1,000 MHz top
gives the same counts, 28,624 of its 38,392 register clock pins. Both
counts ran at commit f59fe7d, after the release bars, on this run's
databases, in the clone moved forward to that commit; the change adds the
list and the count and leaves the session's verdict as it was.

4 Release bars
==============

``make release-grades`` ran the six release bars in three queues of ``-j 5``
from 01:18:37 to 02:18:00 (59 min 23 s), each into a folder of its own
(``build/signoff/NAME.release``), with nothing else on the machine. Table 4
gives each configuration's wall time, the peak resident memory of its
largest process, and its summary line.

.. table:: Table 4. Release bars of the six configurations, commit 4a2dc64

   =====================  =========  ==========  ====================================================================================
   Configuration          Wall (s)   Largest     Summary line
   =====================  =========  ==========  ====================================================================================
   cgra_tile              896        3.4 GB      SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cgra_array             1,727      6.5 GB      SIGNOFF PASS cgra_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cgra_array_eco         1,906      7.4 GB      SIGNOFF PASS cgra_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
   cgra_tile_1000         931        3.4 GB      SIGNOFF PASS cgra_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cgra_array_1000        1,694      6.3 GB      SIGNOFF PASS cgra_array_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cgra_array_1000_eco    1,836      7.4 GB      SIGNOFF PASS cgra_array_1000_eco: 31 passed; not applicable: antenna, rebuilt, faults
   =====================  =========  ==========  ====================================================================================

The queues were the 900 MHz top then the 1,000 MHz ECO top, the 900 MHz
ECO top then the 1,000 MHz tile, and the 1,000 MHz top then the 900 MHz
tile; ``make release-grades`` exited 0. Each release bar passes one check
more than the whole run's sign-off of the same configuration (record, which
compares every figure with ``runs/signoff.csv``), and the ECO tops pass one
more than the base tops (frozen). The memory column is the peak resident
memory of each run's largest process (``build/signoff/release_logs``).

5 Power and area against release 1.3
====================================

Tables 5 to 10 give each level's power by group and unit at the sustained
window, release 1.3 (R29) against this run, as ``make power-breakdown`` and
``make power-compare`` wrote them from this run's sign-off runs (R29's side
read from the After column of R29's record). The registers' clock pins
count under clock network, in their unit. They equal R32's Tables 9 to 14
row for row. No level of either grade draws more than in release 1.3: the
900 MHz top 116.912 mW against 137.049 mW and its ECO top 116.925 against
137.061 mW, under their goals of 128.214 and 128.225 mW; the 1,000 MHz top
127.762 against 151.478 mW.

.. table:: Table 5. Power of the 900 MHz tile (cgra_tile) in mW, R29 and this run

   =======================  =========  =========  =========
   Row                      Before     After      Change
   =======================  =========  =========  =========
   total                    10.492     7.942      -2.550
   group: clock network     5.711      3.422      -2.289
   group: registers         1.511      1.274      -0.237
   group: combinational     3.270      3.246      -0.024
   group: macros            0.000      0.000      +0.000
   unit: PE0 accumulators   0.298      0.109      -0.189
   unit: PE0 adder path     0.971      0.968      -0.003
   unit: PE0 context store  0.894      0.037      -0.857
   unit: PE0 control        0.165      0.149      -0.016
   unit: PE0 multiplier     0.804      0.823      +0.019
   unit: PE0 switchbox      0.352      0.349      -0.003
   unit: PE1 accumulators   0.292      0.127      -0.165
   unit: PE1 adder path     0.965      0.975      +0.010
   unit: PE1 context store  0.894      0.037      -0.857
   unit: PE1 control        0.154      0.140      -0.014
   unit: PE1 multiplier     0.881      0.864      -0.017
   unit: PE1 switchbox      0.364      0.356      -0.008
   unit: chain buffers      0.179      0.095      -0.084
   unit: clock tree         1.513      1.302      -0.211
   unit: context read-back  0.039      0.039      -0.000
   unit: hold buffers       0.204      0.222      +0.018
   unit: merge              0.710      0.588      -0.122
   unit: physical cells     0.000      0.000      +0.000
   unit: repair buffers     0.496      0.457      -0.039
   unit: tile control       0.317      0.306      -0.011
   =======================  =========  =========  =========

.. table:: Table 6. Power of the 900 MHz top (cgra_array) in mW, R29 and this run

   ==================================  =========  =========  =========
   Row                                 Before     After      Change
   ==================================  =========  =========  =========
   total                               137.049    116.912    -20.137
   group: clock network                5.639      5.711      +0.072
   group: registers                    1.322      1.321      -0.001
   group: combinational                1.492      1.684      +0.192
   group: macros                       128.596    108.195    -20.401
   unit: MBIST controller              0.209      0.197      -0.012
   unit: SRAMs                         44.659     44.657     -0.002
   unit: TAP                           0.004      0.004      -0.000
   unit: address generators            0.249      0.243      -0.006
   unit: clock tree                    2.336      2.408      +0.072
   unit: hold buffers                  0.014      0.063      +0.049
   unit: load port                     0.032      0.032      +0.000
   unit: physical cells                0.000      0.000      +0.000
   unit: register block and AXI slave  0.524      0.523      -0.001
   unit: repair buffers                0.956      1.097      +0.141
   unit: resets                        0.014      0.014      -0.000
   unit: result buffer                 0.124      0.124      +0.000
   unit: scan lockup latches           0.002      0.001      -0.001
   unit: sequencer                     0.529      0.527      -0.002
   unit: spine                         3.461      3.484      +0.023
   unit: tiles                         83.937     63.538     -20.399
   unit: unplaced                      0.000      0.000      +0.000
   ==================================  =========  =========  =========

.. table:: Table 7. Power of the 900 MHz top (cgra_array_eco) in mW, R29 and this run

   ==================================  =========  =========  =========
   Row                                 Before     After      Change
   ==================================  =========  =========  =========
   total                               137.061    116.925    -20.136
   group: clock network                5.650      5.722      +0.072
   group: registers                    1.323      1.322      -0.001
   group: combinational                1.493      1.686      +0.193
   group: macros                       128.596    108.195    -20.401
   unit: MBIST controller              0.212      0.200      -0.012
   unit: SRAMs                         44.659     44.657     -0.002
   unit: TAP                           0.004      0.004      -0.000
   unit: address generators            0.249      0.243      -0.006
   unit: clock tree                    2.340      2.413      +0.073
   unit: hold buffers                  0.014      0.063      +0.049
   unit: load port                     0.032      0.032      +0.000
   unit: physical cells                0.000      0.000      +0.000
   unit: register block and AXI slave  0.527      0.527      -0.000
   unit: repair buffers                0.956      1.098      +0.142
   unit: resets                        0.014      0.014      -0.000
   unit: result buffer                 0.124      0.124      +0.000
   unit: scan lockup latches           0.002      0.001      -0.001
   unit: sequencer                     0.529      0.527      -0.002
   unit: spine                         3.462      3.484      +0.022
   unit: tiles                         83.937     63.538     -20.399
   unit: unplaced                      0.000      0.000      +0.000
   ==================================  =========  =========  =========

.. table:: Table 8. Power of the 1,000 MHz tile (cgra_tile_1000) in mW, R29 and this run

   =======================  =========  =========  =========
   Row                      Before     After      Change
   =======================  =========  =========  =========
   total                    11.852     8.934      -2.918
   group: clock network     6.422      3.660      -2.762
   group: registers         1.686      1.454      -0.232
   group: combinational     3.744      3.820      +0.076
   group: macros            0.000      0.000      +0.000
   unit: PE0 accumulators   0.328      0.121      -0.207
   unit: PE0 adder path     1.075      1.128      +0.053
   unit: PE0 context store  0.989      0.041      -0.948
   unit: PE0 control        0.184      0.163      -0.021
   unit: PE0 multiplier     0.920      0.980      +0.060
   unit: PE0 switchbox      0.391      0.404      +0.013
   unit: PE1 accumulators   0.322      0.125      -0.197
   unit: PE1 adder path     1.084      1.134      +0.050
   unit: PE1 context store  0.987      0.041      -0.946
   unit: PE1 control        0.170      0.155      -0.015
   unit: PE1 multiplier     0.998      0.987      -0.011
   unit: PE1 switchbox      0.419      0.416      -0.003
   unit: chain buffers      0.200      0.107      -0.093
   unit: clock tree         1.777      1.312      -0.465
   unit: context read-back  0.043      0.043      -0.000
   unit: hold buffers       0.245      0.260      +0.015
   unit: merge              0.785      0.650      -0.135
   unit: physical cells     0.000      0.000      +0.000
   unit: repair buffers     0.580      0.522      -0.058
   unit: tile control       0.358      0.346      -0.012
   =======================  =========  =========  =========

.. table:: Table 9. Power of the 1,000 MHz top (cgra_array_1000) in mW, R29 and this run

   ==================================  =========  =========  =========
   Row                                 Before     After      Change
   ==================================  =========  =========  =========
   total                               151.478    127.762    -23.716
   group: clock network                6.593      6.284      -0.309
   group: registers                    1.426      1.429      +0.003
   group: combinational                1.815      1.766      -0.049
   group: macros                       141.644    118.283    -23.361
   unit: MBIST controller              0.227      0.224      -0.003
   unit: SRAMs                         46.825     46.810     -0.015
   unit: TAP                           0.004      0.004      -0.000
   unit: address generators            0.272      0.272      +0.000
   unit: clock tree                    2.931      2.616      -0.315
   unit: hold buffers                  0.011      0.036      +0.025
   unit: load port                     0.035      0.035      +0.000
   unit: physical cells                0.000      0.000      +0.000
   unit: register block and AXI slave  0.579      0.578      -0.001
   unit: repair buffers                1.231      1.173      -0.058
   unit: resets                        0.015      0.015      +0.000
   unit: result buffer                 0.137      0.135      -0.002
   unit: scan lockup latches           0.002      0.002      -0.000
   unit: sequencer                     0.585      0.587      +0.002
   unit: spine                         3.806      3.801      -0.005
   unit: tiles                         94.819     71.473     -23.346
   unit: unplaced                      0.000      0.000      +0.000
   ==================================  =========  =========  =========

.. table:: Table 10. Power of the 1,000 MHz top (cgra_array_1000_eco) in mW, R29 and this run

   ==================================  =========  =========  =========
   Row                                 Before     After      Change
   ==================================  =========  =========  =========
   total                               151.492    127.775    -23.717
   group: clock network                6.604      6.294      -0.310
   group: registers                    1.427      1.431      +0.004
   group: combinational                1.816      1.767      -0.049
   group: macros                       141.644    118.283    -23.361
   unit: MBIST controller              0.231      0.228      -0.003
   unit: SRAMs                         46.825     46.810     -0.015
   unit: TAP                           0.004      0.004      -0.000
   unit: address generators            0.272      0.272      +0.000
   unit: clock tree                    2.936      2.620      -0.316
   unit: hold buffers                  0.011      0.036      +0.025
   unit: load port                     0.035      0.035      +0.000
   unit: physical cells                0.000      0.000      +0.000
   unit: register block and AXI slave  0.583      0.582      -0.001
   unit: repair buffers                1.231      1.173      -0.058
   unit: resets                        0.015      0.015      +0.000
   unit: result buffer                 0.137      0.135      -0.002
   unit: scan lockup latches           0.002      0.002      -0.000
   unit: sequencer                     0.585      0.587      +0.002
   unit: spine                         3.807      3.802      -0.005
   unit: tiles                         94.819     71.473     -23.346
   unit: unplaced                      0.000      0.000      +0.000
   ==================================  =========  =========  =========

Table 11 gives the areas that sign-off recorded (``die_area_um2``,
``cell_area_um2`` in ``runs/signoff.csv``, which the release bars compare
with each run), against R29's record.

.. table:: Table 11. Die and standard-cell area (um2), R29 and this run

   =====================  =============  =============  =============  =============
   Configuration          Die, R29       Die, R33       Cells, R29     Cells, R33
   =====================  =============  =============  =============  =============
   cgra_tile              5,634.0        5,236.0        3,520.5        3,269.6
   cgra_array             76,443.5       72,262.0       3,338.9        3,443.7
   cgra_array_eco         76,443.5       72,262.0       3,350.4        3,457.6
   cgra_tile_1000         5,634.0        5,236.0        3,546.0        3,327.2
   cgra_array_1000        76,443.5       72,262.0       3,441.3        3,360.6
   cgra_array_1000_eco    76,443.5       72,262.0       3,453.3        3,371.2
   =====================  =============  =============  =============  =============

6 Own checks
============

In both grades, all passed: the scan chain tracer; the supply sources
against the top's grid; scan shift through every chain (tile 10 of 10 runs
over 2 chains, top 80 of 80 over 16 chains of 2,394 to 2,395 cells), the
four-state reset check (tile 10 of 10, top 11 of 11) and MBIST through the
TAP (5 of 5) on the final netlists; flat timing in all four modes at both
corners, with its negative session (sections 2 and 3); the tile's timing view against flat timing; the ECO
simulations (seven MBIST runs through the TAP and over AXI4-Lite on the
patched RTL and on the ECO's netlist, a stuck SRAM bit found in both); the
ECO frozen list against the ECO's record; and the target checks, 49 of 49
on each 900 MHz top and 34 of 34 on each 1,000 MHz top.

7 Hand-off
==========

``make handoff`` built ``build/handoff`` and ``build/handoff_1000`` in the
whole runs. For the tile and for the top with the ECO each holds the merged
GDS, the abstract LEF, Liberty at the slow, typical and fast corners, the
final netlist, one SPEF for every corner, the scan chains traced from the
netlist, and plain SDC for each mode (the tile's three, the top's four): 23
files and a README that names release 1.4 and commit 4a2dc64 and gives
their sizes and SHA-256. The first 16 hex digits of the SHA-256 of the GDS
files::

   900 MHz    cgra_tile.gds  a8f3c8b9c7fb32c8   cgra_array.gds  ad637d79e2e34663
   1,000 MHz  cgra_tile.gds  ac8c42aedd4ddf55   cgra_array.gds  5ef2bc73e100d0d8

8 The 900 MHz top's own logic against release 1.3
=================================================

R32 left untraced why the 900 MHz top's own logic draws 0.264 mW more than
in release 1.3 (repair buffers +0.141, clock tree +0.072, hold buffers
+0.049 mW, Table 6). Release 1.3's 900 MHz tile and top were built again,
after the release bars, in a clone of commit 337a721 (``make gds-tile
views-tile-final`` and ``make final-top``, six threads; not signed off).
Its top's tree came out with R29's 332 buffers and 253 leaves. Table 12
sets its stage databases and logs against this run's.

.. table:: Table 12. The 900 MHz top's buffers and clock by stage, release 1.3 (rebuilt at 337a721) and this run

   =================================================  ===============  ===============
   Figure                                             Release 1.3      This run
   =================================================  ===============  ===============
   Tile's own clock latency at SS (view)              164.5 ps         195.9 ps
   Top's registers, clock arrival at SS, mean         336.1 ps         361.3 ps
   Top's registers, clock arrival spread at SS        70.5 ps          43.5 ps
   Top's clk tree buffers (leaves)                    332 (253)        340 (246)
   Placement's timing-driven repair, added area       246.8 um2        301.3 um2
   Repair buffers after placement                     3,096            3,381
   Worst setup at SS after the tree, before repair    +79.6 ps         -54.2 ps
   Worst hold at FF after the tree, before repair     -43.4 ps         -49.2 ps
   Endpoints under 10 ps of hold at FF, same point    2,063            2,262
   Repair buffers after the clock stage               2,830            3,484
   Hold buffers after the clock stage                 1,048            1,196
   Hold buffers in the final netlist                  1,706            2,193
   =================================================  ===============  ===============

The repair buffers are counted by name in each stage's DEF, the other rows
are read from the stages' logs and ``reports/clock_tree.rpt``. The gated
tile reaches its registers 31.4 ps later than release 1.3's, so the top's
tree, built to the tiles' latency, reaches the top's registers 25.2 ps
later on average and with a narrower spread. After the tree the top missed
setup at SS by 54.2 ps where release 1.3's had 79.6 ps to spare. The
clock stage's repair then took this run's top from 3,381 repair buffers to
3,484, where it took release 1.3's from 3,096 down to 2,830; placement's
own repair had already left 285 more here. The extra hold buffers
come mostly after the clock stage (658 added by routing's repair in
release 1.3, 997 here). So the rise follows from the gated tile's later
clock: a later and deeper top tree, tighter setup after it, and more
repair. Which paths the clock stage repaired, and why placement's repair
added 285 buffers under ideal clocks, were not read; the power of the
rebuilt 1.3 top was not measured, as it was not signed off.

9 Not run or open
=================

- The open and weak points of R32 (its section 8) stand: this run gave
  the same figures wherever it was compared with R32 (section 2). The rise
  of the 900 MHz top's own logic is partly traced in section 8.
- ``fakeram_256x64`` has no GDS and typical-only timing, so the SRAM paths
  and the top's views remain estimates.
