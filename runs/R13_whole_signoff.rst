========================================================
R13: whole sign-off of both levels from a clean checkout
========================================================

``make signoff THREADS=8`` ran on a clean clone of commit 59cff04, with an
empty ``build/``. It took 68 minutes (4,086 s from the make command to its end) in all. Both levels were rebuilt from the
RTL to GDS, the sign-off command ran on each with ``--record``, and the
project's own checks ran on the final netlists and views. Table 1 gives each
step of ``build/signoff/logs/summary.txt``.

.. table:: Table 1. Steps of the whole run

   =====================  ========  ===========================================
   Step                   Wall (s)  Result
   =====================  ========  ===========================================
   tile-flow              92        cgra_tile from synthesis to GDS and views
   top-flow               254       cgra_array to GDS, views, 16 chains traced
   handoff                74        23 files, both abstracts checked
   check-scan-chains      4         chain tracer, and a rewired SI refused
   netlist-sims           27        scan 10/10 and 80/80, four-state 10/10
                                    and 11/11, MBIST through the TAP 5/5
   signoff-tile           1375      SIGNOFF PASS, beside the steps above
   flat-timing            1024      every mode passes, four sessions at once
   view-timing            42        FAIL at 16 tile scan_in pins (see below)
   check-targets          25        FAIL on one row (see below), 32 passed
   signoff-top            2543      SIGNOFF PASS, after the tile's run
   =====================  ========  ===========================================

The summary lines of the two sign-off runs were::

   SIGNOFF PASS cgra_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock group is N/A in both because the clone stood where no locked
limits lie beside it. It passes in the project's own checkout, whose limit
files equal the locked ones (R14 runs it). The run's figures are in
``runs/signoff.csv``. The tile's equal those of R05, since its flow and
inputs are unchanged, and the top's equal those of R12's layout, which the
same commit's flow rebuilt exactly.

.. table:: Table 2. Sign-off figures

   =========================  ===============  ===============
   Figure                     cgra_tile        cgra_array
   =========================  ===============  ===============
   setup_slack_ns (SS)        0.0541           0.1368
   hold_slack_ns (FF)         0.0109           0.0086
   power_mw (workload, TT)    8.108            117.09
   IR drop, worst rail        0.29%            1.31%
   die_area_um2               5,634            76,444
   placed instances           23,438           20,223
   exceptions                 2                11
   excepted_endpoints         0                4,820
   =========================  ===============  ===============

Flat timing of both levels gave +46.6 ps setup at SS and +8.9 ps hold at FF
in func, capture and mbist modes, and +1,846.2 ps and +10.0 ps in shift.
Hold at FF closes flat in every mode. The tile 3 to tile 4 corridor hop
keeps +490.5 ps of setup, and the south-edge inputs of the tiles +45.6 to
+55.5 ps of hold at FF.

Two of the project's own checks failed. ``make check-view-timing`` found
the tile's timing view 5.9 ps more optimistic for hold than flat timing at
the 16 scan_in pins at SS, against the 5 ps it allows; flat hold slack there
is 91 ps or more. The new chain order drives these pins straight from the
ports' input buffers. The cause inside the timing model was not found, and
the item stands in ``signoff/pending``. ``make check-targets`` ran before
the top's sign-off had written its report, so its IR drop row found no
input. Run again after it in the same clone, it passed 34 of 34 rows, with the IR drop of both levels at 1.60% and
2.00% at 1.25 times the power. The
whole sign-off script now runs it after the top's sign-off (commit 7e37277).

Not run here: the release bars (R14) and the mutant proofs, which CI runs.
