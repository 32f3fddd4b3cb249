========================================
R29: release 1.3, both grades
========================================

Release 1.3 carries the power recovery of R25 to R28 (the sustained power
window, the tile's clock tree of attempt 2 and the top's SRAM budgets) on
the RTL and the ECO of release 1.2. ``make signoff-grades THREADS=12`` ran
on a clean clone of commit 3934315 beside the locked limits, with an empty
``build/``: the 900 MHz grade's whole run (``scripts/signoff_all.sh``) and
then the 1,000 MHz grade's, one after the other, so that no two top-level
sign-off or flat timing sessions of different grades shared the machine.
Each rebuilt the tile and the top from the RTL to GDS, signed both off with
``--record``, ran the ECO stage on the routed top, checked the ECO's frozen
list, built the hand-off, ran the own checks of both tops and signed off
the ECO top. Beside the whole runs the machine ran only a
continuous-integration run of commit 3934315 (``CI_CORES=2``, in the
first 27 minutes of the 900 MHz run; it passed), a sign-off run of the goals check
alone on another checkout (seconds), and the power breakdowns of the
finished configurations (one thread, about a minute each). The 900 MHz run
took 88 min 44 s, the 1,000 MHz run 78 min 40 s; the whole took 177 min
from 23:39 to 02:36.

1 Steps and memory
==================

Table 1 gives the steps of ``build/signoff/logs*/summary.txt``: wall time,
the peak resident memory of the step's largest process (``/usr/bin/time``),
and the machine's peak memory in use while the step ran (``free``, sampled
every 10 s; a step shorter than that may show no sample, 0.0 GB). The
machine has 47 GB and no swap; the most in use was 25.3 GB, while the
900 MHz tile's sign-off ran beside the top's flow and flat timing.

.. table:: Table 1. Steps of the whole runs: wall time (s), largest process (GB), machine (GB)

   =====================  ========================  ====================
   Step                   900 MHz                   1,000 MHz
   =====================  ========================  ====================
   tile-flow              76, 0.9, 3.9              61, 0.9, 1.3
   top-flow               293, 1.5, 24.0            176, 1.5, 17.0
   check-scan-chains      8, 0.1, 15.6              4, 0.1, no sample
   netlist-sims           32, 0.9, 20.4             16, 0.9, 11.3
   signoff-tile           1,523, 3.6, 25.3          840, 3.6, 17.0
   flat-timing            1,520, 2.7, 25.3          1,116, 2.8, 16.4
   view-timing            35, 1.2, 1.6              35, 1.2, 6.4
   eco-flow               86, 1.9, 9.6              84, 1.9, 9.5
   eco-frozen             1, 0.0, no sample         1, 0.0, 8.7
   handoff                62, 0.6, 13.6             71, 0.6, 15.5
   eco-sims               125, 0.9, 18.1            98, 0.9, 17.5
   signoff-top            FAIL 1,597, 7.6, 23.3     1,638, 7.9, 23.1
   eco-flat-timing        1,368, 2.7, 23.3          1,401, 2.8, 23.1
   check-targets          20, 0.4, 1.3              15, 0.4, 1.4
   signoff-eco            FAIL 1,677, 8.1, 19.8     1,623, 8.3, 20.4
   eco-check-targets      21, 0.4, 1.4              19, 0.4, 1.8
   =====================  ========================  ====================


The last lines of the two summaries::

   whole sign-off, 900 MHz grade: 2 failed steps, 88 min 44 s at commit 3934315
   whole sign-off, 1000 MHz grade: 0 failed steps, 78 min 40 s at commit 3934315

2 Sign-off
==========

.. table:: Table 2. Summary lines of the whole runs

   =====================  =====================================================================================
   Configuration          Summary line
   =====================  =====================================================================================
   cgra_tile              SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, ...
   cgra_array             SIGNOFF FAIL cgra_array (not signed off): 28 passed; failed: goals; not applicable: ...
   cgra_array_eco         SIGNOFF FAIL cgra_array_eco (not signed off): 29 passed; failed: goals; not ...
   cgra_tile_1000         SIGNOFF PASS cgra_tile_1000: 27 passed; not applicable: frozen, macros, ...
   cgra_array_1000        SIGNOFF PASS cgra_array_1000: 29 passed; not applicable: frozen, antenna, ...
   cgra_array_1000_eco    SIGNOFF PASS cgra_array_1000_eco: 30 passed; not applicable: antenna, rebuilt, ...
   =====================  =====================================================================================

The two 900 MHz tops failed one item each, the power goal of release 1.3:
``fail power_goal_margin_mw: 8.8349 (at most 0)`` (cgra_array) and 8.8366
(cgra_array_eco). Every other check passed. The goal stood in
``signoff/pending``, but under the key ``goals:power_goal_margin_mw``,
which sign-off reads as a row of the project's own, since its rows are
keyed NAME:CHECK:ITEM; so the verdict was FAIL where it would have been
OPEN. Commit f624030 keys the rows ``cgra_array:goals:power_goal_margin_mw``
and ``cgra_array_eco:goals:power_goal_margin_mw``; a run of the goals check
alone then showed the item as open. Sign-off wrote the figures of all six
configurations to ``runs/signoff.csv`` (``--record``), which commit bd7a724
holds. The tiles' figures equal those of R27 and were unchanged.

Table 3 gives the figures that the release keeps.

.. table:: Table 3. Figures of the six configurations in R29

   =====================  ============  ============  ============  ============  ===============
   Configuration          Setup at SS   Hold at FF    Power         IR drop       Goal margin
   =====================  ============  ============  ============  ============  ===============
   cgra_tile              +50.0 ps      +10.1 ps      10.492 mW     0.29%         n/a
   cgra_array             +126.4 ps     +7.5 ps       137.049 mW    1.40%         +8.835 mW
   cgra_array_eco         +124.0 ps     +8.0 ps       137.061 mW    1.40%         +8.837 mW
   cgra_tile_1000         +38.1 ps      +10.0 ps      11.852 mW     0.30%         n/a
   cgra_array_1000        +41.0 ps      +9.8 ps       151.478 mW    1.50%         n/a
   cgra_array_1000_eco    +41.1 ps      +7.5 ps       151.492 mW    1.50%         n/a
   =====================  ============  ============  ============  ============  ===============

3 Own checks
============

Every own check of both grades passed (Table 1): the scan chain tracer,
the netlist simulations (scan shift through every chain and the
four-state reset check on both levels' final netlists, MBIST through the
TAP on the top's), flat
timing in all four modes at both corners (900 MHz: +40.4 ps setup at SS,
+8.4 ps hold at FF on the base top and +8.7 ps on the ECO top; 1,000 MHz:
+28.7 ps setup, +9.8 ps and +7.7 ps hold), the tile's timing view against
flat timing, the ECO's frozen list against its record (33 exceptions in
each grade), the ECO simulations (seven MBIST runs through the TAP and over
AXI4-Lite on the patched RTL and on the ECO's netlist, a stuck SRAM bit
found in both), and the target checks (49 of 49 in each grade and each
top). At 900 MHz the target checks give +10 ps of setup at SS or more on
each level in every mode (tile +50.0 ps; top +126.4 ps, ECO top +124.0 ps),
and every class of SRAM path at or over its release 1.2 slack, the
narrowest being the paths that start at an SRAM (+835.6 ps against +832.8
ps; R28). The static IR drop at 1.25 times the windowed power is 2.12%
(900 MHz, tile 0.29% and top 1.40%) and 2.26% (1,000 MHz, 0.30% and
1.50%), under 3%. SLVT share is 0% on both levels of both grades. Scan
chains balance within 0.05% (tile) and 0.04% (top).

The ECO stage added 150 cells at 900 MHz and 154 at 1,000 MHz (fillers
aside, at most 200), moved none, and removed 28 start cells in each grade.

4 Hand-off
==========

``make handoff`` built both grades' hand-off (``build/handoff``,
``build/handoff_1000``) in the whole runs: for the tile and for the top
with the ECO, the merged GDS, the abstract LEF, Liberty at the slow,
typical and fast corners, the final netlist, one SPEF for every corner,
the scan chains traced from the netlist, and plain SDC for each mode (the
top's four, the tile's three); 23 files and a README with their SHA-256 per
grade, and the abstracts checked against the layout (``check-lef``, 0
problems; a moved pin refused). The README that the whole runs wrote named
release 1.2; commit e8cc6c4 takes the release from ``release.mk``, and
``make handoff`` at commit d4fc6a2 wrote the README again, naming 1.3, with
no other file rebuilt.

5 Power before and after
========================

Tables 4 to 9 give each level's power by group and unit at the sustained
window, the base of R25 (the 1.2 databases) against this run, from ``make
power-breakdown`` on each configuration's sign-off run, compared by
``scripts/power_compare.py``. The registers' clock pins count under clock
network, in their unit.

At 900 MHz the top draws 137.049 mW against 139.793 mW, 2.744 mW or 2.4% of
the power that the goal counts as changeable (P - 24.0 = 115.793 mW); the
goal asked 10%, 128.214 mW, and stays missed in ``signoff/pending``. Of the
saving, 2.722 mW are the tiles' clock trees (0.340 mW a tile); the top's
own logic draws 0.030 mW less (hold buffers -0.047, repair buffers -0.044,
its clock tree +0.051). At 1,000 MHz the top draws 151.478 mW against
153.882 mW (-2.403 mW): the tiles save 2.778 mW, but **the top's own clock
tree draws 0.451 mW more** (its tree came out with 483 buffers against
288, R27), so the top's own logic rose by 0.37 mW while the level's power
fell. No configuration's power rose.

The tables below were generated by ``scripts/power_compare.py`` from the
breakdowns' JSON files of R25 and of this run.

.. table:: Table 4. Power of the 900 MHz tile (cgra_tile) in mW, R25 base and R29

   =======================  =========  =========  =========
   Row                      Before     After      Change   
   =======================  =========  =========  =========
   total                    10.832     10.492     -0.340   
   group: clock network     6.098      5.711      -0.386   
   group: registers         1.476      1.511      +0.035   
   group: combinational     3.259      3.270      +0.011   
   group: macros            0.000      0.000      +0.000   
   unit: PE0 accumulators   0.293      0.298      +0.005   
   unit: PE0 adder path     0.962      0.971      +0.008   
   unit: PE0 context store  0.870      0.894      +0.024   
   unit: PE0 control        0.163      0.165      +0.002   
   unit: PE0 multiplier     0.796      0.804      +0.008   
   unit: PE0 switchbox      0.348      0.352      +0.004   
   unit: PE1 accumulators   0.287      0.292      +0.005   
   unit: PE1 adder path     0.959      0.965      +0.006   
   unit: PE1 context store  0.870      0.894      +0.024   
   unit: PE1 control        0.152      0.154      +0.002   
   unit: PE1 multiplier     0.864      0.881      +0.017   
   unit: PE1 switchbox      0.355      0.364      +0.009   
   unit: chain buffers      0.177      0.179      +0.002   
   unit: clock tree         1.983      1.513      -0.470   
   unit: context read-back  0.038      0.039      +0.001   
   unit: hold buffers       0.195      0.204      +0.009   
   unit: merge              0.693      0.710      +0.017   
   unit: physical cells     0.000      0.000      +0.000   
   unit: repair buffers     0.515      0.496      -0.018   
   unit: tile control       0.312      0.317      +0.005   
   =======================  =========  =========  =========

.. table:: Table 5. Power of the 900 MHz top (cgra_array) in mW, R25 base and R29

   ==================================  =========  =========  =========
   Row                                 Before     After      Change   
   ==================================  =========  =========  =========
   total                               139.793    137.049    -2.744   
   group: clock network                5.589      5.639      +0.050   
   group: registers                    1.325      1.322      -0.003   
   group: combinational                1.569      1.492      -0.077   
   group: macros                       131.310    128.596    -2.715   
   unit: MBIST controller              0.206      0.209      +0.003   
   unit: SRAMs                         44.651     44.659     +0.008   
   unit: TAP                           0.004      0.004      -0.000   
   unit: address generators            0.245      0.249      +0.004   
   unit: clock tree                    2.284      2.336      +0.051   
   unit: hold buffers                  0.061      0.014      -0.047   
   unit: load port                     0.032      0.032      +0.000   
   unit: physical cells                0.000      0.000      +0.000   
   unit: register block and AXI slave  0.524      0.524      -0.000   
   unit: repair buffers                1.000      0.956      -0.044   
   unit: resets                        0.014      0.014      +0.000   
   unit: result buffer                 0.124      0.124      +0.000   
   unit: scan lockup latches           0.001      0.002      +0.000   
   unit: sequencer                     0.527      0.529      +0.002   
   unit: spine                         3.460      3.461      +0.001   
   unit: tiles                         86.659     83.937     -2.722   
   unit: unplaced                      0.000      0.000      -0.000   
   ==================================  =========  =========  =========

.. table:: Table 6. Power of the 900 MHz ECO top (cgra_array_eco) in mW, R25 base and R29

   ==================================  =========  =========  =========
   Row                                 Before     After      Change   
   ==================================  =========  =========  =========
   total                               139.805    137.061    -2.744   
   group: clock network                5.598      5.650      +0.051   
   group: registers                    1.326      1.323      -0.003   
   group: combinational                1.570      1.493      -0.077   
   group: macros                       131.310    128.596    -2.715   
   unit: MBIST controller              0.209      0.212      +0.003   
   unit: SRAMs                         44.651     44.659     +0.007   
   unit: TAP                           0.004      0.004      -0.000   
   unit: address generators            0.245      0.249      +0.004   
   unit: clock tree                    2.289      2.340      +0.052   
   unit: hold buffers                  0.061      0.014      -0.047   
   unit: load port                     0.032      0.032      +0.000   
   unit: physical cells                0.000      0.000      +0.000   
   unit: register block and AXI slave  0.527      0.527      -0.001   
   unit: repair buffers                1.000      0.956      -0.044   
   unit: resets                        0.014      0.014      +0.000   
   unit: result buffer                 0.124      0.124      +0.000   
   unit: scan lockup latches           0.001      0.002      +0.000   
   unit: sequencer                     0.527      0.529      +0.002   
   unit: spine                         3.461      3.462      +0.001   
   unit: tiles                         86.659     83.937     -2.722   
   unit: unplaced                      0.000      0.000      -0.000   
   ==================================  =========  =========  =========

.. table:: Table 7. Power of the 1,000 MHz tile (cgra_tile_1000) in mW, R25 base and R29

   =======================  =========  =========  =========
   Row                      Before     After      Change   
   =======================  =========  =========  =========
   total                    12.200     11.852     -0.347   
   group: clock network     6.848      6.422      -0.426   
   group: registers         1.655      1.686      +0.031   
   group: combinational     3.696      3.744      +0.048   
   group: macros            0.000      0.000      +0.000   
   unit: PE0 accumulators   0.323      0.328      +0.005   
   unit: PE0 adder path     1.070      1.075      +0.005   
   unit: PE0 context store  0.966      0.989      +0.022   
   unit: PE0 control        0.183      0.184      +0.002   
   unit: PE0 multiplier     0.913      0.920      +0.007   
   unit: PE0 switchbox      0.388      0.391      +0.002   
   unit: PE1 accumulators   0.318      0.322      +0.004   
   unit: PE1 adder path     1.080      1.084      +0.004   
   unit: PE1 context store  0.966      0.987      +0.021   
   unit: PE1 control        0.168      0.170      +0.002   
   unit: PE1 multiplier     0.964      0.998      +0.034   
   unit: PE1 switchbox      0.411      0.419      +0.008   
   unit: chain buffers      0.196      0.200      +0.004   
   unit: clock tree         2.278      1.777      -0.501   
   unit: context read-back  0.042      0.043      +0.001   
   unit: hold buffers       0.216      0.245      +0.029   
   unit: merge              0.770      0.785      +0.014   
   unit: physical cells     0.000      0.000      +0.000   
   unit: repair buffers     0.593      0.580      -0.013   
   unit: tile control       0.355      0.358      +0.003   
   =======================  =========  =========  =========

.. table:: Table 8. Power of the 1,000 MHz top (cgra_array_1000) in mW, R25 base and R29

   ==================================  =========  =========  =========
   Row                                 Before     After      Change   
   ==================================  =========  =========  =========
   total                               153.882    151.478    -2.403   
   group: clock network                6.155      6.593      +0.438   
   group: registers                    1.484      1.426      -0.058   
   group: combinational                1.827      1.815      -0.011   
   group: macros                       144.415    141.644    -2.771   
   unit: MBIST controller              0.224      0.227      +0.003   
   unit: SRAMs                         46.818     46.825     +0.007   
   unit: TAP                           0.004      0.004      -0.000   
   unit: address generators            0.275      0.272      -0.002   
   unit: clock tree                    2.480      2.931      +0.451   
   unit: hold buffers                  0.018      0.011      -0.007   
   unit: load port                     0.036      0.035      -0.000   
   unit: physical cells                0.000      0.000      +0.000   
   unit: register block and AXI slave  0.582      0.579      -0.003   
   unit: repair buffers                1.219      1.231      +0.012   
   unit: resets                        0.015      0.015      -0.000   
   unit: result buffer                 0.144      0.137      -0.008   
   unit: scan lockup latches           0.002      0.002      -0.000   
   unit: sequencer                     0.588      0.585      -0.004   
   unit: spine                         3.879      3.806      -0.073   
   unit: tiles                         97.598     94.819     -2.778   
   unit: unplaced                      0.000      0.000      +0.000   
   ==================================  =========  =========  =========

.. table:: Table 9. Power of the 1,000 MHz ECO top (cgra_array_1000_eco) in mW, R25 base and R29

   ==================================  =========  =========  =========
   Row                                 Before     After      Change   
   ==================================  =========  =========  =========
   total                               153.896    151.492    -2.404   
   group: clock network                6.166      6.604      +0.438   
   group: registers                    1.486      1.427      -0.059   
   group: combinational                1.828      1.816      -0.012   
   group: macros                       144.415    141.644    -2.771   
   unit: MBIST controller              0.229      0.231      +0.003   
   unit: SRAMs                         46.818     46.825     +0.007   
   unit: TAP                           0.004      0.004      -0.000   
   unit: address generators            0.275      0.272      -0.002   
   unit: clock tree                    2.485      2.936      +0.451   
   unit: hold buffers                  0.018      0.011      -0.007   
   unit: load port                     0.036      0.035      -0.000   
   unit: physical cells                0.000      0.000      +0.000   
   unit: register block and AXI slave  0.586      0.583      -0.003   
   unit: repair buffers                1.219      1.231      +0.012   
   unit: resets                        0.015      0.015      -0.000   
   unit: result buffer                 0.144      0.137      -0.008   
   unit: scan lockup latches           0.002      0.002      -0.000   
   unit: sequencer                     0.588      0.585      -0.004   
   unit: spine                         3.879      3.807      -0.073   
   unit: tiles                         97.598     94.819     -2.778   
   unit: unplaced                      0.000      0.000      +0.000   
   ==================================  =========  =========  =========

6 Release bars
==============

After the whole runs the clone moved to commit d4fc6a2, which adds the
figures that they recorded (``runs/signoff.csv``), the pending rows' keys
and figures, the hand-off README's release number and
``scripts/power_compare.py``, and changes no flow, constraint or
configuration. ``make handoff`` in each grade wrote the hand-off READMEs
again there (no other file was rebuilt). The release bars (``signoff run
--release``) of all six configurations then ran with nothing else on the
machine, in three queues of ``-j 5``: the 900 MHz top then the 1,000 MHz
ECO top; the 900 MHz ECO top then the 1,000 MHz tile; the 1,000 MHz top
then the 900 MHz tile. At most three runs, and three tops, shared the
machine. The queues ran from a script in the build folder; ``make
release-grades`` holds the same queues (committed after the run). They
started at 02:40:08 and ended at 04:48:38; Table 10 gives each run.

.. table:: Table 10. Release bars of R29 at commit d4fc6a2

   ====================  =========  ===============  =============================================================
   Configuration         Wall (s)   Largest process  Summary line
   ====================  =========  ===============  =============================================================
   cgra_array            3,792      6.8 GB           SIGNOFF FAIL cgra_array: 29 passed; failed: goals
   cgra_array_eco        4,206      7.8 GB           SIGNOFF FAIL cgra_array_eco: 30 passed; failed: goals
   cgra_array_1000       3,850      6.7 GB           SIGNOFF PASS cgra_array_1000: 30 passed
   cgra_tile             2,081      3.6 GB           SIGNOFF PASS cgra_tile: 28 passed
   cgra_tile_1000        2,005      3.6 GB           SIGNOFF PASS cgra_tile_1000: 28 passed
   cgra_array_1000_eco   3,918      7.4 GB           SIGNOFF PASS cgra_array_1000_eco: 31 passed
   ====================  =========  ===============  =============================================================

The summary lines are shortened after the counts; their not applicable
lists are those of Table 2. Each run's record check passed: every figure
equals ``runs/signoff.csv``. The two 900 MHz tops fail only the goals
check, on the power goal: a release bar leaves nothing open, so the pending
row does not lift it there. **The 900 MHz tops are therefore not signed off
in release 1.3**; every other check of theirs passes. The tiles of both
grades and the 1,000 MHz top and ECO top are signed off. The machine's
memory in use peaked at 34.3 GB during the bars.

The document pictures were drawn again from R29's routed databases after
the bars (``make doc-images`` and ``make doc-image-eco ECO=1`` in each grade).
