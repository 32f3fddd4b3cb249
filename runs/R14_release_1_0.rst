=======================
R14: release 1.0 bars
=======================

Release 1.0 is made of the build of R13: ``make signoff`` and ``make
handoff`` from a clean clone of commit 59cff04. ``make release THREADS=7``
then ran ``signoff run --release`` on both levels, side by side, from a
checkout of commit fb1e793 that stood beside the locked limits, with
``build/`` linked to R13's. fb1e793 differs from 59cff04 only in documents,
run records, ``runs/signoff.csv`` (R13's figures), the order of steps in the
whole sign-off script, the MBIST fault bench's make target and one project
row of ``signoff/pending``. It took 50 minutes (2,984 s).

The summary lines were::

   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgra_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars. The lock group passed at both (the limit
files equal the locked ones), and the record check found every figure equal
to those that R13 wrote to ``runs/signoff.csv``. The sign-off's mutants
check passed again with survivors 21 and 22, which it does not prove; the
project proves them equal where the design reads them (R11). The project's
own open row, the tile view's hold at the scan_in pins, is not one that the
sign-off command judges, and it stays open in ``signoff/pending``.

The hand-off (``build/handoff``, 23 files listed with their SHA-256 in its
README) holds for each level the merged GDS, the abstract LEF, Liberty at
the slow, typical and fast corners, the final netlist, one SPEF for every
corner, plain SDC for each mode and the scan chain definitions traced from
the final netlist. Table 1 gives the project's own checks of R13 on them.

.. table:: Table 1. Own checks of the release build (R13)

   ==================================  =======================================
   Check                               Result
   ==================================  =======================================
   scan shift, tile netlist            10 of 10
   scan shift, top netlist             80 of 80, 16 chains of 2,394 and 2,395
   four-state reset, tile and top      10 of 10, 11 of 11
   MBIST through the TAP, top netlist  5 of 5
   scan chains traced, both levels     2 and 16 chains, no fault
   abstracts against the layout        345 and 352 ports, no fault
   flat timing, four modes             pass, +46.6 ps setup, +8.9 ps hold
   tile view against flat timing       FAIL, 5.9 ps at the 16 scan_in pins
   target checks                       34 of 34 (run after the top's report)
   ==================================  =======================================
