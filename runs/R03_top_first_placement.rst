=====================================
R03: first placement of the top level
=====================================

The top was synthesized with the tile as a hardened block (its abstract and
timing views written from the placed tile of R01, so they are estimates) and
placed with the floorplan of the plan: two rows of four tiles, the lower row
FS and the upper row FN, a central row of SRAMs with spine bands above and
below, the control block and every port on the west edge. The top RTL was
still being finished, so this run stands for no commit.

.. table:: Table 1. Top-level figures

   ====================================  ===========================
   Figure                                Value
   ====================================  ===========================
   Synthesized cells (top's own)         15,093 (5,774 registers)
   Placed cells (top's own)              19,638, plus 3,523 taps
   Die                                   335.88 x 203.04 um
   Utilization of the free rows          22.8%
   WNS / TNS at SS                       +185.3 ps / 0
   ====================================  ===========================

Without setup repair at placement the run missed by 119.5 ps (TNS -975 ps):
result_ready feeds the job-done event and the 32-bit increment of the jobs
counter in one cycle. Timing repair at placement recovered it; registering
that event in the RTL would remove the need. About 4,300 buffers came from
the placer's own repair on the long spine nets and on scan_en's 5,725 loads.
Tile 3 to tile 4 through the east corridor showed +575 ps against the
estimated tile view.
