===============================
R32: release 1.4, both grades
===============================

Release 1.4 carries the clock-gated tile into both grades, with its outline
of 260 rows and the top derived from it. ``make signoff-grades THREADS=12``
ran on a clean clone of commit da64dc2 beside the locked limits, with an
empty ``build/``: the 900 MHz grade's whole run (``scripts/signoff_all.sh``)
and then the 1,000 MHz grade's. Each rebuilt the tile and the top from the
RTL to GDS, signed both off with ``--record``, ran the ECO stage on the
routed top, checked the ECO's frozen list, built the hand-off, ran the own
checks of both tops and signed off the ECO top. Commit da64dc2 differs from
R31's fade531 in two points: flat timing frees the clock gate enables that
the top ties constant, with the timer's constants propagated again
(d3ba059), and the top's column pitch is a whole number of M4 track steps,
so that every channel is 10.008 um (da64dc2).

The 900 MHz run passed every step but ``eco-frozen`` (section 1) in 109 min
20 s. In the 1,000 MHz run the top's sign-off failed one item::

   FAIL  electrical   24 of 25 items passed, 336 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rst_n

The timing-driven global placement had put a buffer on ``axi_rst_n``
(``rebuffer4099`` in ``gplace.def``), so the place stage's port buffering
left that net alone, and the clock stage's repair removed the buffer, which
left the port driving an AO21 and the first flop of the AXI reset
synchronizer. Commit 9301b6d gives such a port a buffer beside its pin
again at the end of the clock and route stages' repair. Run read-only on
this run's databases, the procedure mended ``axi_rst_n`` on the 1,000 MHz
clock and route databases and found nothing on the 900 MHz ones, so the
900 MHz stages would write the same databases, and that grade was not built
again. The 1,000 MHz run was stopped during its ECO top's sign-off, its logs
kept in ``build/signoff/logs_1000_first``, and the grade ran again in the
same clone at commit ba0c85c (``scripts/signoff_all.sh 12 1000``): the
tile's stages were current by content and were not run again, and the top
was rebuilt from its clock stage.

Beside the whole runs the machine ran three continuous-integration runs
(``CI_CORES=2``; each passed), the power breakdowns of the finished
configurations (one thread, about three minutes each) and the tile's gate
enable report (seconds). The 900 MHz run took 109 min 20 s (17:35 to 19:25),
the first 1,000 MHz run was stopped after 75 min, and the second took
112 min 22 s (20:42 to 22:35). The continuous-integration runs shared the
machine with the whole runs, which made flat timing about half again as slow
as in R31.

1 Steps and memory
==================

Table 1 gives the steps of ``build/signoff/logs*/summary.txt``: wall time,
the peak resident memory of the step's largest process, and the machine's
peak memory in use while the step ran (sampled every 10 s). The machine
has 47 GB and no swap. The most in use was 31.1 GB, while the 900 MHz
top's sign-off ran beside the ECO simulations, flat timing and a
continuous-integration run.

.. table:: Table 1. Steps of the whole runs: wall time (s), largest process (GB), machine (GB)

   =====================  ========================  ========================
   Step                   900 MHz                   1,000 MHz
   =====================  ========================  ========================
   tile-flow              76, 0.9, 1.0              12, 0.4, 1.0
   top-flow               268, 1.5, 17.3            202, 1.4, 11.8
   check-scan-chains      7, 0.1, 0.0               3, 0.1, 0.0
   power-sources          3, 0.0, 16.0              2, 0.0, 0.0
   netlist-sims           35, 0.9, 19.7             27, 0.8, 13.0
   signoff-tile           1,262, 3.4, 23.2          1,066, 3.6, 29.0
   flat-timing            2,077, 3.0, 23.2          1,916, 3.1, 29.0
   flat-timing-untimed    354, 2.5, 3.3             344, 2.6, 3.3
   view-timing            31, 1.2, 1.2              35, 1.2, 1.4
   eco-flow               97, 1.8, 10.7             104, 1.8, 10.6
   eco-frozen             FAIL 1, 0.0, 0.0          FAIL 1, 0.0, 8.9
   handoff                80, 0.6, 19.5             50, 0.6, 13.4
   eco-sims               207, 0.9, 31.1            235, 0.9, 18.5
   signoff-top            1,873, 7.3, 31.1          1,729, 7.6, 20.1
   eco-flat-timing        1,937, 3.0, 29.0          2,092, 3.1, 20.1
   check-targets          19, 0.4, 1.2              25, 0.4, 1.0
   signoff-eco            1,355, 8.1, 23.4          1,668, 8.1, 23.1
   eco-check-targets      13, 0.4, 1.0              26, 0.4, 1.1
   =====================  ========================  ========================

The 1,000 MHz column is that grade's second run at ba0c85c, whose tile-flow
step found every tile stage current; the first run's steps up to the
top's sign-off took about the same time (``build/signoff/logs_1000_first``).

The 900 MHz ``eco-frozen`` step failed: the ECO configuration's frozen list
named the cells that the ECO had removed from R31's top, and the moved
tiles gave those cells other names. ``make eco-frozen-write`` wrote the
list again from the new record (31 exceptions) before the ECO top's sign-
off started, which ran with it, and ``make eco-frozen`` then passed (commit
42566e5). The 1,000 MHz list was written the same way in both of that
grade's runs (43 exceptions each, commits 1c6cdb2 and 4973305).

2 Sign-off
==========

Table 2 gives the summary lines of the whole runs, and Table 3 the figures
that the release keeps.

.. table:: Table 2. Summary lines of the whole runs

   =====================  =====================================================================================
   Configuration          Summary line
   =====================  =====================================================================================
   cgra_tile              SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, ...
   cgra_array             SIGNOFF PASS cgra_array: 29 passed; not applicable: frozen, antenna, rebuilt, ...
   cgra_array_eco         SIGNOFF PASS cgra_array_eco: 30 passed; not applicable: antenna, rebuilt, ...
   cgra_tile_1000         SIGNOFF PASS cgra_tile_1000: 27 passed; not applicable: frozen, macros, antenna, ...
   cgra_array_1000        SIGNOFF PASS cgra_array_1000: 29 passed; not applicable: frozen, antenna, ...
   cgra_array_1000_eco    SIGNOFF PASS cgra_array_1000_eco: 30 passed; not applicable: antenna, rebuilt, ...
   =====================  =====================================================================================

.. table:: Table 3. Figures of the six configurations in R32

   =====================  ============  ============  ============  ============  ============  ============
   Configuration          Setup at SS   Hold at FF    Power         IR drop       Goal margin   Die area
   =====================  ============  ============  ============  ============  ============  ============
   cgra_tile              +36.8 ps      +12.9 ps      7.942 mW      0.32%         n/a           5,236 um2
   cgra_array             +55.1 ps      +9.9 ps       116.912 mW    1.40%         -11.302 mW    72,262 um2
   cgra_array_eco         +53.7 ps      +9.9 ps       116.925 mW    1.40%         -11.299 mW    72,262 um2
   cgra_tile_1000         +37.4 ps      +12.1 ps      8.934 mW      0.38%         n/a           5,236 um2
   cgra_array_1000        +47.6 ps      +6.6 ps       127.762 mW    1.54%         n/a           72,262 um2
   cgra_array_1000_eco    +49.2 ps      +6.3 ps       127.775 mW    1.54%         n/a           72,262 um2
   =====================  ============  ============  ============  ============  ============  ============

The 900 MHz tops meet their power goals, 116.912 mW against 128.214 mW and
116.925 mW against 128.225 mW, and ``signoff/pending`` is empty.

Every own check passed in the runs of Table 1 but the ``eco-frozen`` steps
(section 1): the scan chain tracer; the supply sources against the top's
grid; the netlist simulations (scan shift through every chain and the
four-state reset check on both levels' final netlists, MBIST through the
TAP on the top's); flat timing in all four modes at both corners, with its
negative (section 5); the tile's timing view against flat timing; the ECO
simulations (seven MBIST runs through the TAP and over AXI4-Lite on the
patched RTL and on the ECO's netlist, a stuck SRAM bit found in both); and
the target checks, 49 of 49 on each top of each grade.

The hand-off of each grade (``build/handoff``, ``build/handoff_1000``,
``make handoff`` in the whole runs) holds, for the tile and for the top with
the ECO, the merged GDS, the abstract LEF, Liberty at the slow, typical and
fast corners, the final netlist, one SPEF for every corner, the scan chains
traced from the netlist, and plain SDC for each mode (the top's four, the
tile's three): 23 files and a README with their SHA-256.

3 The tile
==========

Synthesis put 96 integrated clock gates over 2,221 of the tile's 4,075
registers (14 to 32 a gate) in both grades, beside the FMA's own two gates.
Table 4 gives the tile against release 1.3, whose tile is that of R27's
attempt 2.

.. table:: Table 4. The tile in R29 and R32

   ====================================  ===============  ===============  ===============  ===============
   Figure                                900 MHz, R29     900 MHz, R32     1,000 MHz, R29   1,000 MHz, R32
   ====================================  ===============  ===============  ===============  ===============
   Clock gates (registers behind them)   2 (FMA only)     98 (2,221+FMA)   2 (FMA only)     98 (2,221+FMA)
   Clock buffers (leaves)                162 (151)        475 (424)        193 (169)        480 (439)
   Tree latency at SS, layout (ps)       178 to 187       208.8 to 225.0   225 to 239       194.1 to 212.5
   Clock skew at SS, timer (ps)          not kept         54.6             not kept         55.6
   Hold buffers, clock stage             872 (R26 base)   860              not kept         790
   Hold buffers, final netlist           not kept         1,273            not kept         1,305
   Floorplan utilization (61 to 63%)     62.0%            61.3%            62.6%            62.1%
   Utilization after routing             not kept         66.8%            not kept         68.0%
   Placed cells                          23,517           20,511           23,883           21,225
   Die area                              5,634 um2        5,236 um2        5,634 um2        5,236 um2
   Sign-off setup at SS / hold at FF     +50.0 / +10.1    +36.8 / +12.9    +38.1 / +10.0    +37.4 / +12.1
   Clock tree power                      1.513 mW         1.302 mW         1.777 mW         1.312 mW
   Hold buffers' power                   0.204 mW         0.222 mW         0.245 mW         0.260 mW
   Tile power, sustained, g_tile[7]      10.492 mW        7.942 mW         11.852 mW        8.934 mW
   ====================================  ===============  ===============  ===============  ===============

The R29 column is that of R27's attempt 2, which R29 built again unchanged;
its latency is the layout's, and the 872 hold buffers are those of R26's
ungated base, the last count kept. The skew at SS is the timer's, from
``reports/clock_latency_slow.rpt``, gates included.

The hold buffers stay at the count of the ungated tile (872 in R26's base)
and far under R26's 2,044, since the scan chains take the registers of one
gate one after the other (commit 65515d9): by location alone, scan shift
hopped between the branches of two gates, which part two levels below the
root, and gave 1,003 of the 1,209 scan-input hold misses under 10 ps at FF
after the tree. The tree has about three times as many buffers as R29's,
nearly all of them leaves, as each gate's registers get leaves of their
own, yet it draws less (clock tree unit, Tables 9 and 12). The timer's skew
includes the gates, which the tree reaches some 135 ps before their
registers. The tree builder reports that its 25 ps skew limit is taken up by
the part that it keeps back for what legalizing and routing add (45 and 47
ps), as the top's 30 ps limit was in R30::

   [INFO CTS-0911] The tree is balanced: 45 ps are kept back for what cells,
   legalizing and routing may add to a tree with skew on purpose (they mostly
   add less), which takes up the limit of 25 ps. A limit of about 60 ps leaves room.

A wider limit was not tried on the tile in this release.

Table 5 gives the worst paths into the gates' enables in each mode
(``make gate-enable-paths``, on the routed tile). The worst enable paths
start at the tile's chain ports, whose budgets the constraints set; from the
tile's own registers the narrowest hold is +61.4 ps (900 MHz) and +65.1 ps
(1,000 MHz).

.. table:: Table 5. Worst paths into the tile's gate enables (ps), all gates / from the tile's registers / FMA gates

   ========  ======  ============================  ============================
   Mode      Check   900 MHz                       1,000 MHz
   ========  ======  ============================  ============================
   func      setup   +201.1 / +418.1 / +463.2      +181.6 / +368.0 / +426.3
   func      hold    +22.7 / +61.4 / +131.4        +21.8 / +65.1 / +108.8
   shift     setup   +9096.0 / +9307.1 / +9352.2   +9191.1 / +9368.0 / +9426.3
   shift     hold    +20.8 / +61.4 / +131.4        +18.6 / +65.1 / +108.8
   capture   setup   +201.1 / +418.1 / +463.2      +181.6 / +368.0 / +426.3
   capture   hold    +22.7 / +61.4 / +131.4        +21.8 / +65.1 / +108.8
   ========  ======  ============================  ============================

4 The top
=========

The top is derived from the tile: 346.68 x 208.44 um (72,262 um2), the
tiles in two rows of four around the central row of SRAMs, six channels of
10.008 um each (R31: 10.008 to 10.056 um), 7 x 4 bumps at a 50 um pitch
with the supply sources of its four configurations checked against the grid
(``make power-sources``, in the whole runs). At placement the top's own
cells fill 21.0% of its rows in both grades, and global routing ended with
no overflow in either (11.1% and 10.6% of the tracks used, the tightest
gcell at 116% and 118% of what detailed routing can fill, 0.7% and 0.5% of
the die over 100%). Table 6 gives the top's clock stage against release
1.3.

.. table:: Table 6. The top's clock stage in R29 and R32

   ====================================  ===============  ===============  ===============  ===============
   Figure                                900 MHz, R29     900 MHz, R32     1,000 MHz, R29   1,000 MHz, R32
   ====================================  ===============  ===============  ===============  ===============
   clk tree buffers (leaves)             332 (253)        340 (246)        483 (374)        337 (243)
   clk tree latency, builder (ps)        not kept         172.0 to 384.0   not kept         180.7 to 391.0
   Hold buffers in the final netlist     not kept         2,193            not kept         1,690
   Hold buffers' power (mW)              0.014            0.063            0.011            0.036
   Sign-off setup at SS / hold at FF     +126.4 / +7.5    +55.1 / +9.9     +41.0 / +9.8     +47.6 / +6.6
   ====================================  ===============  ===============  ===============  ===============

The R29 tree figures are those that R30 read from R29's clock databases.
The 1,000 MHz tree is back to the size of the 900 MHz one: with the skew
limit at a tenth of the period (R30) the builder found nothing to gain by
skew on purpose in either grade. The 900 MHz top's worst setup path at SS
runs from the ``result_ready`` port, under its 0.45 ns input budget, to
``u_result_buffer.result_data[33]`` (+55.1 ps, against +107.8 ps in R31,
where the same budget was counted from another reference register).

Each SRAM's clock lead over its first ``bank_word`` register at SS stays
over its release 1.3 floor in both grades (Table 7, from
``reports/clock_sram_leads.rpt`` of each top's clock stage). The feeders
climbed three to six levels at 900 MHz and three to five at 1,000 MHz.

.. table:: Table 7. SRAM read leads at SS against their floors (ps), R32 clock stage

   =========  ===============  ===============
   SRAM       900 MHz          1,000 MHz
   =========  ===============  ===============
   g_bank[0]  78.3 / 52.6      60.8 / 46.9
   g_bank[1]  70.9 / 56.4      109.9 / 83.7
   g_bank[2]  54.2 / 46.7      75.0 / 55.2
   g_bank[3]  66.9 / 62.4      93.3 / 77.3
   g_bank[4]  61.7 / 46.4      88.6 / 73.5
   g_bank[5]  143.6 / 119.0    92.5 / 86.5
   g_bank[6]  63.2 / 51.9      116.4 / 88.1
   g_bank[7]  119.3 / 77.3     77.6 / 53.9
   =========  ===============  ===============

At 900 MHz the target checks give every class of SRAM path at or over its
release 1.2 slack, the narrowest being the paths that start at an SRAM
(+855.2 ps against +832.8 ps), and +10 ps of setup at SS or more on each
level in every mode (tile +36.8 ps, top +55.1 ps, ECO top +53.7 ps). The
static IR drop at 1.25 times the windowed power is 2.15% at 900 MHz (tile
0.32%, top 1.40%) and 2.40% (tile 0.38%, top 1.54%) at 1,000 MHz, under 3%. SLVT share is 0%
on both levels of both grades, and the scan chains balance within 0.05%
(tile) and 0.04% (top).

The ECO stage added 165 cells at 900 MHz and 142 at 1,000 MHz
(fillers aside, at most 200), moved none, and removed 26 start cells at
900 MHz and 38 at 1,000 MHz.

5 Flat timing
=============

Flat timing ran in all four modes at both corners on the base and ECO tops
of both grades, and timed every register clock pin: 38,390 on the base
tops and 38,395 on the ECO tops, none without a clock edge. Six gate
enables are freed in every session (tile 0's ``clockgate$_70`` and
``$_71``, held low through ``chain_in_valid``, and tile 7's ``$_66`` to
``$_69``, held high through ``chain_out_ready``). In R31 the sessions left
108 registers without an edge before the enables were freed, and 36 after,
those behind the two gates whose enable had been 1: the timer updates its
constants incrementally when a pin leaves its net, and kept such a gate
passing only the falling edge. A case analysis set and taken off again on a
freed pin makes it propagate every constant again (d3ba059), and the
register clock cases of ``tests/register_clocks`` gained a gate whose
enable is tied high, which failed with the former procedure.

``make flat-timing-untimed-negative`` times shift with scan_en held at the
port, as the sessions of releases 1.0 to 1.3 did, and must fail: on the
900 MHz top it reported 28,624 of the 38,390 register clock pins without a
clock edge, every register behind a clock gate. On the release 1.3 900 MHz
top (R29's databases, ungated tiles) the same session, when the check was
written (commit 5b14b4b), reported 10,856 of 38,392: the registers behind
the RTL's own clock gates, which releases 1.0 to 1.3 left untimed in flat
shift. This record first named them the FMAs' alone; R33 (section 3)
counts them by unit, and 3,440 of them are the top's.

Table 8 gives the worst slack of the flat sessions (``build/checks*``).

.. table:: Table 8. Flat timing, worst over the four modes

   ====================  ==============  ==============  ====================  ==========================
   Top                   Setup at SS     Hold at FF      Register clock pins   Without a clock edge
   ====================  ==============  ==============  ====================  ==========================
   900 MHz               +29.5 ps        +10.3 ps        38,390                0
   900 MHz, ECO          +29.5 ps        +10.3 ps        38,395                0
   1,000 MHz             +27.8 ps        +8.5 ps         38,392                0
   1,000 MHz, ECO        +27.8 ps        +7.8 ps         38,397                0
   ====================  ==============  ==============  ====================  ==========================

R29 gave +40.4 ps and +28.7 ps of flat setup at SS, in sessions that left
the registers behind the FMAs' gates untimed in shift.

6 Power and area before and after
=================================

Tables 9 to 14 give each level's power by group and unit at the sustained
window, release 1.3 (R29) against this run, from ``make power-breakdown``
on each configuration's sign-off run, compared by ``make power-compare``,
which reads R29's side from the After column of R29's Tables 4 to 9. The
registers' clock pins count under clock network, in their unit.

At 900 MHz the top draws 116.912 mW against 137.049 mW, 20.137 mW less, of
which the eight tiles give 20.399 mW (2.550 mW a tile, most of it the
context stores' and partials' clock pins, which the gates stop, and the
tile's tree). The top's own logic draws 0.264 mW more (repair buffers
+0.141, clock tree +0.072, hold buffers +0.049 mW, Table 10). At 1,000 MHz
the top draws 127.762 mW against 151.478 mW (-23.716 mW), the tiles 2.918
mW less each, and the top's own logic 0.355 mW less, its tree 0.315 mW
less (Table 13). No level of either grade draws more than in release 1.3.

.. table:: Table 9. Power of the 900 MHz tile (cgra_tile) in mW, R29 and R32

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

.. table:: Table 10. Power of the 900 MHz top (cgra_array) in mW, R29 and R32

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

.. table:: Table 11. Power of the 900 MHz top (cgra_array_eco) in mW, R29 and R32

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

.. table:: Table 12. Power of the 1,000 MHz tile (cgra_tile_1000) in mW, R29 and R32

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

.. table:: Table 13. Power of the 1,000 MHz top (cgra_array_1000) in mW, R29 and R32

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

.. table:: Table 14. Power of the 1,000 MHz top (cgra_array_1000_eco) in mW, R29 and R32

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

.. table:: Table 15. Die and standard-cell area (um2), R29 and R32

   =====================  =============  =============  =============  =============
   Configuration          Die, R29       Die, R32       Cells, R29     Cells, R32
   =====================  =============  =============  =============  =============
   cgra_tile              5,634.0        5,236.0        3,520.5        3,269.6
   cgra_array             76,443.5       72,262.0       3,338.9        3,443.7
   cgra_array_eco         76,443.5       72,262.0       3,350.4        3,457.6
   cgra_tile_1000         5,634.0        5,236.0        3,546.0        3,327.2
   cgra_array_1000        76,443.5       72,262.0       3,441.3        3,360.6
   cgra_array_1000_eco    76,443.5       72,262.0       3,453.3        3,371.2
   =====================  =============  =============  =============  =============

The tile's die shrank by 7% with its outline of 260 rows, and the top's by
5.5%, as it is derived from the tile.

7 Release bars
==============

The clone moved to commit 693e312, which adds the figures that the whole
runs recorded (``runs/signoff.csv``), the second 1,000 MHz frozen list and
this release's number in the hand-off README, and changes no flow,
constraint or configuration that the 900 MHz grade was built with beyond
the port buffer procedure (section 1). ``make handoff GRADE=900`` wrote the
900 MHz hand-off README again there, naming release 1.4; it also wrote the
tile's timing views again, with the same SHA-256 as the inputs of the
whole run's sign-off. The release bars (``make release-grades``, three
queues of ``-j 5``) started at 22:40:58 with nothing else on the machine.
They gave no verdict: the machine was replaced while they ran, and its
build folders went with it. R33 built the release again from a clean clone
and ran the release bars there.

8 Not checked, and weak points
==============================

- Two steps failed in the whole runs, ``eco-frozen`` of each grade, on
  the frozen lists written from R31's ECO records (section 1). Both lists
  were written again from this run's records before the ECO tops' sign-off,
  and the checks then passed.
- The hold buffers of release 1.3's levels were not kept in its records, so
  Tables 4 and 6 compare the tile's clock-stage count with R26's ungated
  base (872) and give the top's own count for this run alone.
- The tile's tree builder reports its 25 ps skew limit taken up by the part
  that it keeps back (section 3). A wider limit was not tried.
- In func the registers behind the six gates that the top ties off are
  never clocked in the part, yet flat timing times them as if their gates
  were free; their checks are extra ones.
- The worst paths into the gates' enables start at the tile's chain ports
  and rest on the port budgets of the tile's constraints.
- The top's own logic draws 0.26 mW more at 900 MHz than in release 1.3
  (repair buffers +0.14, clock tree +0.07, hold buffers +0.05 mW); at
  1,000 MHz it draws 0.36 mW less. The cause at 900 MHz was not traced in
  this run (R33, section 8, traces it in part). The level's power falls by
  20.1 mW.
- The 10,856 untimed registers of release 1.3 were counted when the check
  was written, on R29's databases, which this machine no longer holds; they
  were not counted again in this run.
