=====================================
R20: release 1.1, both speed grades
=====================================

Release 1.1 signs off the design in two speed grades, 900 MHz and
1,000 MHz. Its build is that of R18 and R19: one ``make signoff`` for each
grade, which also builds each grade's hand-off, side by side on a clean
clone of commit ff45c52, beside the locked limits.
The clone was then moved to commit 6fb909d, which adds the runs' recorded
figures (``runs/signoff.csv``), the pictures and documents, and no change to
the flow, the constraints or the configurations. ``make release THREADS=4``
and ``make release GRADE=1000 THREADS=4`` ran the sign-off command with
``--release`` on the four configurations, all at once, each into a folder
of its own (``build/signoff/*.release``).

.. table:: Table 1. Release runs

   ==================  ============  ===========================================================================
   Configuration       Wall          Summary line
   ==================  ============  ===========================================================================
   cgra_tile           see below     SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros,
                                     antenna, rebuilt, levels, faults
   cgra_array          95 min 28 s   SIGNOFF PASS cgra_array: 30 passed; not applicable: frozen, antenna,
                                     rebuilt, faults
   cgra_tile_1000      see below     SIGNOFF PASS cgra_tile_1000: 28 passed; not applicable: frozen, macros,
                                     antenna, rebuilt, levels, faults
   cgra_array_1000     98 min 46 s   SIGNOFF PASS cgra_array_1000: 30 passed; not applicable: frozen,
                                     antenna, rebuilt, faults
   ==================  ============  ===========================================================================

Each grade's tile ran beside its top, and the wall time is that of the pair,
whose top ended last. The lock group passed in all four, the record group
(the figures within 2% of ``runs/signoff.csv``) passed in all four, and the
levels group passed at both tops, each on its own grade's tile run. The four
runs shared the machine with a CI run for 15 minutes.

The project's own checks are those of R18 and R19: flat timing in every mode
at both corners (the 900 MHz capture session passing when run again, see
R18), the view check, the chain tracer, the abstracts, the netlist
simulations (scan, four-state reset and MBIST at each grade's clock) and the
target checks, 34 of 34 in each grade.

Hand-off
========

``build/handoff`` (900 MHz) and ``build/handoff_1000`` each hold 23 files
with a README that gives their SHA-256: for each level the merged GDS, the
abstract LEF, Liberty at the slow, typical and fast corners, the final
netlist, one SPEF for every corner, the traced scan chain definitions and
plain SDC for each mode (three for the tile, four for the top). The top's
chain file names the tile's definitions by their place in the hand-off
(``../cgra_tile/cgra_tile.scan_chains``). The top's Liberty is marked as an
estimate, since the SRAM has a typical model only.

Not run
=======

The mutant proofs and the tile merge testbench ran in CI, not here.
