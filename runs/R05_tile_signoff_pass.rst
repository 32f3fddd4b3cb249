========================================
R05: tile signed off, run recorded
========================================

With the lockup latches and the two unread ports listed, a whole
``signoff run signoff/cgra_tile.toml --record`` on the routed tile of R04
(commit 06acba1, layout unchanged) ended in SIGNOFF PASS in 35 minutes with
four threads on a shared machine. Its figures stand in ``runs/signoff.csv``,
against which later runs are held within 2%. The lines below are the run's
verdicts as printed.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 152 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  crossings    4 of 4 items passed, 422 s
   PASS  routing      5 of 5 items passed, 482 s
   PASS  equiv        5 of 5 items passed, 796 s
   PASS  electrical   19 of 19 items passed, 926 s
   PASS  parasitics   3 of 3 items passed, 927 s
   PASS  corners      14 of 14 items passed, 928 s
   PASS  slack        45 of 45 items passed, 928 s
   PASS  power        3 of 3 items passed, 1076 s
   PASS  rtl          6 of 6 items passed, 1200 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  bench        13 of 13 items passed, 1520 s
   PASS  coverage     3 of 3 items passed, 1626 s
   PASS  exceptions   3 of 3 items passed, 1760 s
   PASS  constrained  26 of 26 items passed, 1760 s
   PASS  clocks       15 of 15 items passed, 1760 s
   PASS  sdc          29 of 29 items passed, 1762 s
   PASS  gatesim      20 of 20 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2117 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_fmas_per_cycle=16 bench_sustained_start_ns=1648.7 bench_sustained_end_ns=2786.4 bench_reduction_cycles=325 synth_cells=20670 die_area_um2=5634 core_area_um2=5314.4 cell_area_um2=3526.9 wire_length_um=1.2133e+05 power_mw=8.1078 period_ns=1.111 setup_slack_ns=0.054106 hold_slack_ns=0.010931 timed_endpoints=24789 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cgra_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The bench that this run used is the one before the two later bench
commits (mutant tests and per-job flags); those change no RTL and no
layout. One control mutant survived (``cgra_merge.sv:251``,
``!chain_flight[1]`` stuck at 1): it shows only when a tile's next sums
become pending within two cycles of a chain launch, which the 48-cycle job
spacing keeps at least 15 cycles away, so no port can show it.
