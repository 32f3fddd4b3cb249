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

5 Own checks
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

6 Hand-off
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

7 Not run or open
=================

- The open and weak points of R32 (its section 8) stand: this run gave
  the same figures wherever it was compared with R32 (section 2).
- ``fakeram_256x64`` has no GDS and typical-only timing, so the SRAM paths
  and the top's views remain estimates.
