==========================================================================================
R31: gated tile and derived top, whole runs of both grades (release 1.4, not yet released)
==========================================================================================

What ran
========

``make signoff-grades THREADS=12`` on a clean clone at commit fade531,
900 MHz then 1,000 MHz, on 2026-12-22: every level from synthesis to GDS,
the sign-off command on the six configurations and the project's own
checks. The figures below are from that run (runs/signoff.csv, written by
it). The release bars (``make release-grades``) were not run.

Steps (build/signoff/logs/summary.txt and logs_1000/summary.txt)
================================================================

900 MHz grade, 88 min 7 s; 1,000 MHz grade, 75 min 34 s; each with four
failed steps::

  tile-flow              pass    91 s  largest process  0.9 GB  machine  0.9 GB
  top-flow               pass   250 s  largest process  1.4 GB  machine 13.3 GB
  check-scan-chains      pass     4 s  largest process  0.1 GB  machine  9.4 GB
  power-sources          pass     3 s  largest process  0.0 GB  machine  0.0 GB
  netlist-sims           pass    26 s  largest process  0.8 GB  machine 10.1 GB
  signoff-tile           pass  1063 s  largest process  3.4 GB  machine 15.2 GB
  flat-timing            FAIL  1394 s  largest process  3.0 GB  machine 15.2 GB
  flat-timing-untimed    pass   254 s  largest process  2.5 GB  machine  3.0 GB
  view-timing            pass    42 s  largest process  1.2 GB  machine  1.6 GB
  eco-flow               pass    89 s  largest process  1.8 GB  machine  9.0 GB
  eco-frozen             pass     2 s  largest process  0.0 GB  machine 10.0 GB
  handoff                pass    58 s  largest process  0.6 GB  machine 15.3 GB
  eco-sims               pass    96 s  largest process  0.8 GB  machine 18.8 GB
  signoff-top            pass  1511 s  largest process  7.7 GB  machine 20.4 GB
  eco-flat-timing        FAIL  1489 s  largest process  3.0 GB  machine 20.4 GB
  check-targets          FAIL    18 s  largest process  0.4 GB  machine  1.0 GB
  signoff-eco            pass  1454 s  largest process  8.0 GB  machine 22.1 GB
  eco-check-targets      FAIL    17 s  largest process  0.3 GB  machine  1.0 GB
  cgra_tile: SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  cgra_array: SIGNOFF PASS cgra_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  cgra_array_eco: SIGNOFF PASS cgra_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  whole sign-off, 900 MHz grade: 4 failed steps, 88 min 7 s at commit fade531

  tile-flow              pass    77 s  largest process  0.9 GB  machine  1.2 GB
  top-flow               pass   184 s  largest process  1.6 GB  machine 14.2 GB
  check-scan-chains      pass     2 s  largest process  0.1 GB  machine 10.4 GB
  power-sources          pass     2 s  largest process  0.0 GB  machine  0.0 GB
  netlist-sims           pass    16 s  largest process  0.9 GB  machine 11.2 GB
  signoff-tile           pass   786 s  largest process  3.4 GB  machine 14.9 GB
  flat-timing            FAIL  1114 s  largest process  3.1 GB  machine 14.9 GB
  flat-timing-untimed    pass   182 s  largest process  2.5 GB  machine  3.1 GB
  view-timing            pass    31 s  largest process  1.2 GB  machine  1.3 GB
  eco-flow               pass    72 s  largest process  1.8 GB  machine 11.8 GB
  eco-frozen             pass     1 s  largest process  0.0 GB  machine  0.0 GB
  handoff                pass    43 s  largest process  0.6 GB  machine 20.0 GB
  eco-sims               pass    79 s  largest process  0.8 GB  machine 22.8 GB
  signoff-top            pass  1361 s  largest process  7.2 GB  machine 22.8 GB
  eco-flat-timing        FAIL  1339 s  largest process  3.1 GB  machine 21.1 GB
  check-targets          FAIL    15 s  largest process  0.4 GB  machine  1.2 GB
  signoff-eco            pass  1362 s  largest process  8.2 GB  machine 24.0 GB
  eco-check-targets      FAIL    15 s  largest process  0.3 GB  machine  1.1 GB
  cgra_tile_1000: SIGNOFF PASS cgra_tile_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  cgra_array_1000: SIGNOFF PASS cgra_array_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  cgra_array_1000_eco: SIGNOFF PASS cgra_array_1000_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  whole sign-off, 1000 MHz grade: 4 failed steps, 75 min 34 s at commit fade531

Sign-off: SIGNOFF PASS on all six configurations in the whole runs.

Figures against R29
===================

===========================  ============  ===========  ======================
Figure                       R29           R31          Run
===========================  ============  ===========  ======================
cgra_tile power              10.492 mW     7.942 mW     R31, fade531
cgra_tile_1000 power         11.852 mW     8.934 mW     R31, fade531
cgra_array power             137.049 mW    116.889 mW   R31, fade531
cgra_array_eco power         137.061 mW    116.901 mW   R31, fade531
cgra_array_1000 power        151.478 mW    128.157 mW   R31, fade531
cgra_array_1000_eco power    151.492 mW    128.169 mW   R31, fade531
tile die area                5,634 um2     5,236 um2    R31, fade531
top die area                 76,443.5 um2  72,262 um2   R31, fade531
cgra_array setup at SS       +126.4 ps     +107.8 ps    R31, fade531
cgra_array hold at FF        +7.5 ps       +9.6 ps      R31, fade531
cgra_array_1000 setup at SS  +41.0 ps      +37.1 ps     R31, fade531
cgra_tile setup at SS        +50.0 ps      +36.8 ps     R31, fade531
cgra_tile_1000 setup at SS   +38.1 ps      +37.4 ps     R31, fade531
===========================  ============  ===========  ======================

The 900 MHz tops meet their power goals of 128.214 and 128.225 mW.

Failed steps and what was done
==============================

- flat-timing and eco-flat-timing, both grades: "register clocks: 108 of
  38393 get no clock edge". The registers are in tile 0's input chain,
  behind the clock gate whose enable is ANDed with chain_in_valid, which
  the top ties low for tile 0. The timer disables a gate's clock arc when
  its enable is constant, at 0 as at 1, whatever the test enable. Commit
  35abc21 frees such enables in the flat timing and exception count
  sessions (tests/register_clocks shows the check failing on the tied
  enable and passing with it freed). The flat timing steps were run again
  on this run's databases with that script (make flat-timing, both grades,
  with and without ECO=1, at 35abc21): six gate enables were freed in every
  mode (tile 0's clockgate$_70 and $_71, tile 7's $_66 to $_69), and the
  count fell from 108 to 36 of 38,393 (38,398 on the ECO tops) in every
  mode and corner, so the step still fails. The 36 are tile 7's output
  chain registers u_chain_out.out_data, behind clockgate$_68 and $_69,
  which were among the gates freed; their enable is an inverter output
  held at 1 by tile 7's chain_out_ready. The same 36 are left on the
  tile's routed netlist alone in the timer, with chain_out_ready held at 1
  and scan_en at 0, in a few seconds: after the freeing, ENA of both gates
  reads X and their CLK to GCLK arcs are not among the disabled edges, yet
  no clock reaches the registers. The cause has not been found. Open.
- check-targets and eco-check-targets, both grades: "channel width against
  plan 10.008 to 10.056 um, 10 um within one site". The widest channel is
  0.002 um over one 0.054 um site, from the new tile outline of 72.36 um.
  Open; the channels stay under the 12 um limit.
