=========================================
R23: release 1.2, both grades and the ECO
=========================================

Release 1.2 adds MBIST started and read over AXI4-Lite as an ECO on the
routed 1.1 top of each grade. ``make signoff THREADS=7`` and, 100 s later,
``make signoff GRADE=1000 THREADS=7`` ran side by side on a clean clone of
commit 852476a, beside the locked limits, with an empty ``build/``. Each
rebuilt the tile and the 1.1 top from the RTL, signed them off with
``--record``, ran the ECO stage on the routed top, built release 1.2's
hand-off, ran the own checks of both tops, and signed off the ECO top. The
900 MHz run took 208 min 44 s and the 1,000 MHz run 211 min 58 s. Table 1 gives the
steps of ``build/signoff/logs*/summary.txt``.

.. table:: Table 1. Steps of the whole runs, wall time in s

   =====================  ==========  ============
   Step                   900 MHz     1,000 MHz
   =====================  ==========  ============
   tile-flow              143         184
   top-flow               343         384
   check-scan-chains      7           9
   netlist-sims           33          33
   signoff-tile           2,512       2,397
   flat-timing            2,269       2,186
   view-timing            49          79
   eco-flow               133         175
   handoff                88          92
   eco-sims               123         120
   eco-flat-timing        2,022       1,995
   signoff-top            3,798       3,920
   check-targets          32          40
   signoff-eco            5,816       5,854
   eco-check-targets      34          28
   =====================  ==========  ============

Every step passed. The sign-off runs took far longer than in R18 and R19
because the other grade's run, a continuous-integration run and the release
bars of the first configurations shared the machine (a load of 20 to 35 on
15 cores).

The 1.1 levels gave the figures of R18 and R19 again, to the last digit
that ``runs/signoff.csv`` keeps, so ``--record`` changed none of their rows.
The ECO configurations got rows of their own.

1 Sign-off
==========

Table 2 gives each configuration's summary line.

.. table:: Table 2. Sign-off of the six configurations in R23

   =====================  ===================================================================================
   Configuration          Summary line
   =====================  ===================================================================================
   cgra_tile              SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, ...
   cgra_array             SIGNOFF PASS cgra_array: 29 passed; not applicable: frozen, antenna, ...
   cgra_array_eco         SIGNOFF PASS cgra_array_eco: 30 passed; not applicable: antenna, rebuilt, ...
   cgra_tile_1000         SIGNOFF PASS cgra_tile_1000: 27 passed; not applicable: frozen, macros, ...
   cgra_array_1000        SIGNOFF PASS cgra_array_1000: 29 passed; not applicable: frozen, antenna, ...
   cgra_array_1000_eco    SIGNOFF PASS cgra_array_1000_eco: 30 passed; not applicable: antenna, rebuilt, ...
   =====================  ===================================================================================

The release bars (``signoff run --release``) ran in the same clone, each
into a folder of its own. Those of cgra_tile and cgra_array started at
commit 852476a once their sign-off had recorded figures equal to the
committed ones. The clone was then moved to commit 3ed8ead, which adds the
ECO configurations' recorded figures to ``runs/signoff.csv`` and changes no
flow, constraint or configuration, and the two ECO configurations' release
bars started. The 1,000 MHz tile and 1.1 top started as well, with four
other runs on the machine, and were stopped after 56 min so that the ECO
runs could finish; their databases and figures equal those of R19, whose
release bars passed in R20. Table 4 gives the results. When this record was
written, the two ECO runs had passed 26 of their checks with none failed,
and their mutants and DRC were still running.

.. table:: Table 4. Release bars in the clone of R23

   =====================  ======================================================================
   Configuration          Result
   =====================  ======================================================================
   cgra_tile              SIGNOFF PASS cgra_tile: 28 passed
   cgra_array             SIGNOFF PASS cgra_array: 30 passed
   cgra_array_eco         running: 26 checks passed, none failed, mutants and DRC not finished
   cgra_tile_1000         stopped after 56 min to give the machine to the ECO runs; not repeated
   cgra_array_1000        stopped after 56 min to give the machine to the ECO runs; not repeated
   cgra_array_1000_eco    running: 26 checks passed, none failed, mutants and DRC not finished
   =====================  ======================================================================

2 The ECO against the 1.1 top
=============================

Table 3 compares each grade's ECO top with its 1.1 top of the same run,
which equals R18 and R19. Setup is at SS and hold at FF, the worst over the
four modes, from sign-off; flat timing is the worst over every mode at SS
(setup) and FF (hold); the cell counts are sign-off's frozen figures, which
leave out fillers, and the ECO stage's record (``reports/eco_changes.rpt``).

.. table:: Table 3. ECO top against the 1.1 top, R23 (1.1 figures equal R18 and R19)

   =================================  ==================  ==================  ==================  ==================
   Figure                             900 MHz, 1.1        900 MHz, ECO        1,000 MHz, 1.1      1,000 MHz, ECO
   =================================  ==================  ==================  ==================  ==================
   Setup at SS, sign-off              +86.6 ps            +84.7 ps            +46.0 ps            +46.5 ps
   Hold at FF, sign-off               +8.7 ps             +8.7 ps             +7.0 ps             +5.6 ps
   Flat, setup SS / hold FF           +46.6 / +9.3 ps     +46.6 / +9.2 ps     +24.4 / +7.3 ps     +24.4 / +7.3 ps
   Synthesized cells                  15,138              15,117              15,113              15,097
   Registers                          5,772               5,777               5,772               5,777
   Placed instances                   20,092              20,217              20,335              20,455
   Cell area                          3,336.0 um2         3,348.5 um2         3,380.8 um2         3,392.5 um2
   SLVT share                         0%                  0%                  4.23%               4.20%
   Cells added (frozen)               n/a                 158                 n/a                 150
   Start cells removed, resized       n/a                 33, 0               n/a                 30, 0
   Start cells moved                  n/a                 0                   n/a                 0
   Nets rerouted (frozen)             n/a                 396                 n/a                 391
   Nets with changed pins (record)    n/a                 339                 n/a                 338
   Fillers in taken sites (record)    n/a                 588                 n/a                 557
   Power, workload                    117.06 mW           117.08 mW           128.36 mW           128.38 mW
   IR drop, top / at 1.25x power      1.31% / 2.00%       1.31% / 2.00%       1.40% / 2.11%       1.40% / 2.11%
   Top chains                         2,394 to 2,395      2,394 to 2,399      2,394 to 2,395      2,394 to 2,399
   =================================  ==================  ==================  ==================  ==================

At 900 MHz the worst setup and hold paths of the ECO top lie away from the
new logic, and setup moved by 1.9 ps. At 1,000 MHz the worst hold at FF is
the load port's path of release 1.1 (``load_data[123]`` into
``u_load_port.g_slot[0].slot_beat[123]``), +5.6 ps against +7.0 ps. No cell
on it changed. The port budgets count from the clk register nearest the
mean clock arrival of the top's registers, and with the five new registers
on one leaf that register became ``u_result_buffer.result_data[61]``
(191.0 ps at FF) instead of ``u_spine.g_bank[7].bank_word[30]``
(192.5 ps), so the input's launch came 1.4 ps earlier::

   1.1 top:  reference bank_word[30]/CLK 192.5 ps, D 228.6 ps, CLK 209.2 ps, slack +7.0 ps
   ECO top:  reference result_data[61]/CLK 191.0 ps, D 227.2 ps, CLK 209.2 ps, slack +5.6 ps

The ECO stage's record lists every
cell added (the new logic, with the register names of synthesis, and the
buffers that repair put on its nets), each start cell removed, the fillers
in the sites that new cells took, and every net whose pins changed; no start
cell moved.

3 Own checks
============

Both grades' own checks passed on the ECO tops: the chain trace against
the definition (16 chains, 0 faults), scan shift through every chain
(80/80), the four-state reset check (11/11), MBIST through the TAP on the
final netlist at the grade's clock (5/5), the patched testbench's runs on
the patched RTL and on the final netlist (``mbist_cpu`` and ``mbist_meet``,
each also with a stuck SRAM bit, and the 1.1 runs ``mbist``, ``axi`` and
``resets``: 7/7 each), flat timing in every mode at both corners, one
session a corner, and the target checks (34/34). The same checks passed on
the 1.1 tops.

The flat check gives +7.3 ps of hold at FF on the same load port path of
the 1,000 MHz ECO top, against sign-off's +5.6 ps. The flat session picks
its reference register by its own clock arrivals, from the flow's SPEF; on
the 1.1 top the two agreed within 0.3 ps (R21). The 1.7 ps on the ECO top
was not split by cause.

The patched configuration's mutants passed in both grades (the catch
rates that sign-off asks for); the two survivors are those of release 1.1,
which ``make mutant-proofs`` proves equal where the design reads them, and
no mutant of the new logic survived. ``make doc-image-eco ECO=1`` drew the
added cells of each grade from this run's DEFs
(``doc/images/cgra_array_eco.png`` and ``cgra_array_1000_eco.png``).

Continuous integration: a clean clone of commit 1a930e8 with an empty
``HOME`` passed ``.ci/run`` in 27 min 43 s with ``CI_CORES=3``, while both
whole runs shared the machine (exit 0), including the lock, design, bench
and mutants groups of both ECO configurations.

4 Hand-off
==========

``make handoff`` built release 1.2's hand-off in ``build/handoff`` and
``build/handoff_1000``: for each level the merged GDS, the abstract LEF,
Liberty at the slow, typical and fast corners (one session a corner), the
final netlist, the SPEF, plain SDC for each mode (three for the tile, four
for the top) and the scan chain definitions traced from the final netlist,
23 files with their SHA-256 in a README. The top's files are the ECO's.
``check-lef`` passed on both abstracts and refused the moved pin.

5 Not run or open
=================

* The release bars of cgra_array_eco and cgra_array_1000_eco had not
  finished when this record was written, and those of cgra_tile_1000 and
  cgra_array_1000 were stopped (section 1), so release 1.2 has release
  bars on cgra_tile and cgra_array only.
* ``fakeram_256x64`` has no GDS and typical-only timing, so the SRAM paths
  and the top's views remain estimates, as in release 1.1.
* The ECO's runs of the patched testbench on the netlist are
  functional simulations without delays, as the other netlist benches are.
* The 1.7 ps between flat timing and sign-off on the 1,000 MHz ECO top's
  load port path (section 3) was not split by cause.
