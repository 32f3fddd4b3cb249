==========================================================
R24: release 1.2 rebuilt, with the release bars of all six
==========================================================

R23 left the release bars of four configurations unfinished. Its machine
was then replaced, and its build folders went with it, so this run built
release 1.2 again from the committed files. ``make signoff THREADS=7`` and,
60 s later, ``make signoff GRADE=1000 THREADS=7`` ran side by side on a
clean clone of commit 8a324a2, beside the locked limits, with an empty
``build/``. A continuous-integration run (``CI_CORES=3``) shared the machine
for its first 42 minutes.

Table 1 gives the steps of ``build/signoff/logs*/summary.txt``.

.. table:: Table 1. Steps of the whole runs, wall time in s

   =====================  ==========  ============
   Step                   900 MHz     1,000 MHz
   =====================  ==========  ============
   tile-flow              96          118
   top-flow               354         531
   check-scan-chains      10          12
   netlist-sims           49          45
   signoff-tile           3,512       3,531
   flat-timing            3,207       3,029
   view-timing            74          73
   eco-flow               150         198
   handoff                114         97
   eco-sims               156         169
   eco-flat-timing        2,872       2,775
   signoff-top            FAIL 1,295  5,802
   check-targets          FAIL 30     27
   signoff-eco            FAIL 1,304  4,725
   eco-check-targets      FAIL 48     26
   =====================  ==========  ============

The last lines of the two summaries::

   whole sign-off, 900 MHz grade: 4 failed steps, 141 min 4 s at commit 8a324a2
   whole sign-off, 1000 MHz grade: 0 failed steps, 239 min 48 s at commit 8a324a2

1 Two sign-off runs lost to memory
==================================

With both whole runs (each with its top's sign-off, four flat timing
sessions and simulations) and the tiles' two release bars on the machine
(47 GB, no swap), the kernel's out-of-memory killer stopped the 900 MHz top's sign-off after 1,295 s (its
process held 6.1 GB) and later the 900 MHz ECO top's after 1,304 s
(7.8 GB). Neither had failed a check: each had passed every check that it
had finished (eight each: lock, size, structure, design, placement,
crossings, and rtl and equiv for the top, frozen and equiv for the ECO top). The two target checks that
read their reports then failed on the missing input
(``build/signoff/cgra_array/report.json``), so the 900 MHz whole run ended
with four failed steps, none of them a finding on the design.

Both configurations' sign-off then ran again, in their own folders, as
release bars (``signoff run --release``), which compare every figure with
``runs/signoff.csv`` and leave nothing open; the sign-off command does not
take ``--record`` with ``--release``. The figures that ``--record`` would
have written are therefore those of the record, which the release bar
checks. ``make check-targets`` and ``make check-targets ECO=1`` then ran on
those reports and passed 34 of 34 each, in 26 s and 22 s. The 1,000 MHz whole run lost nothing, and its
``--record`` sign-off runs left ``runs/signoff.csv`` unchanged.

2 Release bars
==============

Each release bar ran in the clone into a folder of its own, with ``-j 4``
for the tiles and ``-j 5`` for the tops, at most three tops at once. Table
2 gives each configuration's summary line.

.. table:: Table 2. Release bars of the six configurations, commit 8a324a2

   =====================  =========  ====================================================================================
   Configuration          Wall (s)   Summary line
   =====================  =========  ====================================================================================
   cgra_tile              5,240      SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cgra_array             5,935      SIGNOFF PASS cgra_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cgra_array_eco         6,181      SIGNOFF PASS cgra_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
   cgra_tile_1000         5,270      SIGNOFF PASS cgra_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cgra_array_1000        4,629      SIGNOFF PASS cgra_array_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cgra_array_1000_eco    5,043      SIGNOFF PASS cgra_array_1000_eco: 31 passed; not applicable: antenna, rebuilt, faults
   =====================  =========  ====================================================================================

The ECO tops pass one check more than the 1.1 tops (frozen), and every
release bar one more than its plain sign-off (record, which compares the
figures with ``runs/signoff.csv``).

3 Figures
=========

Every figure of R23 came out again: the plain sign-off runs of the
1,000 MHz grade and of the 900 MHz tile left ``runs/signoff.csv``
unchanged under ``--record``, and the release bars of all six passed their
comparison with it. The flat timing in every mode at both corners gave the
figures of R23 Table 3 (worst setup at SS and hold at FF: 900 MHz
+46.6 / +9.3 ps on the 1.1 top and +46.6 / +9.2 ps on the ECO top;
1,000 MHz +24.4 / +7.3 ps on both), and the target checks passed 34 of 34
on each of the four tops.

R23 left unsplit the 1.7 ps between flat timing (+7.3 ps) and sign-off
(+5.6 ps) for hold at FF on the 1,000 MHz ECO top's load port path
(``load_data[123]`` into ``u_load_port.g_slot[0].slot_beat[123]``). The
flat sessions of this run print the register from which the port budgets
count::

   1.1 top, flat FF:  u_spine.u_centre_data.g_stages.stage[2][15]  206.3 ps   hold +7.3 ps
   ECO top, flat FF:  u_spine.u_centre_data.g_stages.stage[2][31]  206.4 ps   hold +7.3 ps

So flat timing's reference moved by 0.1 ps with the ECO, and the path's
flat slack did not move at the digit kept. In sign-off the reference moved
from ``u_spine.g_bank[7].bank_word[30]`` (192.5 ps) to
``u_result_buffer.result_data[61]`` (191.0 ps), which took 1.4 ps from the
path (R23, section 2). The other 0.3 ps stood between flat timing and
sign-off on the 1.1 top already (+7.3 against +7.0 ps, R21). The 1.7 ps
are thus 1.4 ps of reference register and 0.3 ps of the difference that
R21 left between the two analyses; the reference is chosen by the
constraints' rule (the register nearest the mean clock arrival), which the
ECO did not change, and sign-off's +5.6 ps is the figure that counts.

4 Own checks
============

In both grades: the chain trace against the hand-off's definition, scan
shift through every chain (tile 10/10, top 80/80), the four-state reset
check (10/10 and 11/11), MBIST through the TAP on the final netlist (5/5),
on the 1.1 and the ECO tops; the patched testbench's runs on the patched
RTL and on the ECO's final netlist (7/7 each: ``mbist_cpu``,
``mbist_meet``, each also with a stuck SRAM bit, ``mbist``, ``axi`` and
``resets``); the tile's timing view against flat timing; flat timing
(section 3); the target checks. All passed.

5 Hand-off
==========

``make handoff`` built ``build/handoff`` and ``build/handoff_1000``: for
each level the merged GDS, the abstract LEF, Liberty at the slow, typical
and fast corners, the final netlist, the SPEF, plain SDC for each mode and
the traced scan chain definitions, 23 files and a README with their
SHA-256; the top's files are the ECO's. ``check-lef`` refused the moved
pin. The first 16 hex digits of the SHA-256 of the GDS files::

   900 MHz    cgra_tile.gds  f45dcbd81fb69383   cgra_array.gds  a404ff690d4102c9
   1,000 MHz  cgra_tile.gds  a5f794436ba1ac6b   cgra_array.gds  d5c90cf8fd835fa7

6 Continuous integration
========================

A clean clone of commit 8a324a2 with an empty ``HOME`` ran ``.ci/run``
with ``CI_CORES=3`` beside the first 42 minutes of the whole runs and
passed in 42 min 2 s (exit 0).

7 Not run or open
=================

* The 900 MHz ``make signoff`` did not end clean on this machine: two of
  its sign-off runs were killed for memory (section 1), and the release
  bars took their place. R23 ran the same make target clean at 852476a.
* ``fakeram_256x64`` has no GDS and typical-only timing, so the SRAM paths
  and the top's views remain estimates.
* The 0.3 ps between flat timing and sign-off on the 1.1 top (section 3)
  was not split further.
