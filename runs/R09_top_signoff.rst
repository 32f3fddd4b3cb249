=============================================
R09: first whole sign-off of the top level
=============================================

``signoff run signoff/cgra_array.toml --record`` on the routed top of R06
(commit 88f2700), with the signed-off tile of R05 as its hardened block,
took 40 minutes with eight threads. It passed 27 checks, among them slack
in every mode at SS and FF (+161.8 ps setup, +9.0 ps hold), clocks, sdc,
gatesim, bench, mutants (93% of all and 100% of control mutants), coverage
(99.6% of lines, 98.2% of branches), crossings, structure, grid, static IR
drop (1.31% against the top's 1.8% share), drc, lvs and levels. The
workload gave 117.3 mW, of which the eight tiles and eight SRAMs take
109.4 mW. Its figures stand in ``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    12 of 12 items passed, 121 s
   PASS  grid         7 of 7 items passed, 366 s
   PASS  placement    4 of 4 items passed, 404 s
   PASS  bench        15 of 15 items passed, 446 s
   PASS  parasitics   3 of 3 items passed, 580 s
   PASS  electrical   25 of 25 items passed, 583 s
   PASS  corners      17 of 17 items passed, 587 s
   PASS  coverage     3 of 3 items passed, 591 s
   PASS  slack        84 of 84 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  macros       11 of 11 items passed, 696 s
   PASS  power        5 of 5 items passed, 703 s
   OPEN  equiv        5 of 6 items passed, 846 s
   PASS  routing      5 of 5 items passed, 900 s
   ERROR rtl          4 of 6 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  gatesim      20 of 20 items passed, 1038 s
   PASS  exceptions   3 of 3 items passed, 1111 s
   PASS  clocks       44 of 44 items passed, 1112 s
   PASS  constrained  33 of 33 items passed, 1112 s
   PASS  sdc          40 of 40 items passed, 1114 s
   PASS  mutants      2 of 2 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 2364 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cgra_array (not signed off): 27 passed; failed: rtl; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record

Two checks missed. Equivalence (equiv) and the RTL check (rtl) both find
the 16 tile scan_in pins that the scan stitch rewires through lockup
latches; ``[[inserted]]`` can name added ports but not a macro's inputs, so
these stand in ``signoff/pending`` as tool rows, with the chain trace
(``make check-top``) and the scan shift simulation (R07) in their place.
The RTL check also left two registers undecided,
u_registers.cfg_read_addr[6] and [7], which are loaded only with 0. Listing
them under ``[[retimed]]`` changed nothing (a ``--only rtl,equiv`` run
after it gave the same result): the random cycles that would settle them see
differences that all come through the 18 scan lockup latches, which have no
RTL partner. That item stands as a tool row too, with the bench on the
final netlist (gatesim) and the chain trace in its place.

Not in this run: the rebuilt views of the top (``make views-top``) and the
hand-off folder; no check reads them.
