======================================================================
R34: release 1.5, the top's four port faults and the shift constraints
======================================================================

Release 1.5 mends four faults in the top's RTL and the shift constraints of
both levels, and lays the top out once more in both grades. The tile's RTL
and layout are those of release 1.4. ``scripts/signoff_all.sh`` ran on a
clean clone of commit 749b454 with an empty ``build/``, the 900 MHz grade
from 13:30 (8 threads) and the 1,000 MHz grade beside it from 13:41 (8
threads), each rebuilding the tile and the top from the RTL to GDS, signing
both off with ``--record``, running the ECO of release 1.2 on the new base
top, building the hand-off and running the own checks. The release bars
followed in four queues of ``-j 4``.

1 Faults and tests
==================

Each fault has a test in the testbench that fails on release 1.4's RTL and
passes on release 1.5's (the simulator, both RTLs with the new bench, and
the sign-off command's bench group in Verilator). Table 1 gives what the
tests measured.

.. table:: Table 1. The four tests on release 1.4's RTL and on release 1.5's

   ======================  ================  =============================================  ===============================================
   Fault                   Run               Release 1.4 RTL                                Release 1.5 RTL
   ======================  ================  =============================================  ===============================================
   result credits          workload          collect jobs of 40, 48 and 56 terms: first     48, 48, 48; 48, 48, 48; 56, 56, 56
                                             beats 48/50/48, 48/58/48, 56/58/56 cycles
                                             apart
   stream during MBIST     mbist             load_ready high 3 cycles after the PUSH,       load_ready first high 2,214 cycles after the
                                             about 2,200 cycles before the run ended        PUSH, after the run
   beats around rst_n      resets            of the last 6 beats taken, 4 and 5 missing in  none missing, in either bank
                                             banks 2 and 3, 5 and 4 in banks 4 and 5
   TAP update edge         mbist             no run in 1,000 cycles with jtag_tck stopped   irq 6 clk edges after the falling edge; the
                                             low in Update-DR; the run goes on after        run aborts within 9 cycles of the falling
                                             Test-Logic-Reset                               edge in Test-Logic-Reset
   ======================  ================  =============================================  ===============================================

The mends:

- **Result credits.** The sequencer keeps 24 credits and the result buffer
  holds 24 beats. A collect job holds its 8 credits until its last beat is
  accepted, about 70 cycles after its last term, so with 16 only two could
  be in flight and every second job waited.
- **Stream beats during MBIST.** The sequencer keeps the stream beats still
  due in a register of their own and registers stream_open from it and the
  MBIST run flag, as bank_open already was.
- **Bank beats around rst_n.** The load port's beat valid, the spine's beat
  valid of each column and each address generator's chip enable, write
  enable and address leave the core reset (84 flops), so the beat path
  empties itself. They are known a few cycles into a reset, since bank_open
  is still reset.
- **TAP update edge.** The instruction and the MBIST request level are
  clocked on the falling edge of jtag_tck, as jtag_tdo already was.

With 24 credits, three checks of earlier runs no longer reached the state
they test: the axi run's full queue and the ordering run's job waiting for
credits failed, and stall case 6 of the stalls run passed without its
stream job waiting on credits. Each now queues one more collect job ahead,
so that the credits run out as before (commits 3247fc8 and 87f2388). That
case 6 waits again was reasoned from the credit count, not measured.

Known limits of the new tests: the stream test requests MBIST through the
TAP only, not through MBIST_CONTROL; the TAP test cannot see the Update-IR
edge on its own at the ports, and times the abort by STATUS reads (at most 9
cycles) rather than against the 2 to 3 cycles of the interface; the reset
test cuts one load per pair, in pairs 1 and 2; the spacing test covers 40,
48 and 56 terms.

2 Shift constraints
===================

The shift mode files of both levels held scan_en at 1 on its port. That
reaches every clock gate's test enable, and an ASAP7 gate whose SE is held
at 1 passes no rising edge in the timer, so sign-off, the hand-off SDC and
flat timing in shift left the registers behind gates unclocked (28,624 of
the 900 MHz top's 38,390 register clock pins in R33). The mode files now
hold scan_en on the scan flops' SE pins and leave the port and the gates'
test enables free (commit 8ac7794); the top gives scan_en its 4 ns shift
budget, which the configurations list. Flat timing and the exception counts
now check that the mode file holds every scan flop's SE pin and no gate's
test enable. A netlist from before the scan swap holds nothing (commit
7c57c80), since the top's early sign-off on the synthesized netlist
stopped on the missing flops.

Table 2 gives shift at both corners from the sign-off runs. Every register
clock pin is clocked in shift: flat timing found none without an edge
(38,915 on the 900 MHz top), and the negative session with scan_en held at
the port now misses 29,144, the 520 more being the result buffer's new
entries.

.. table:: Table 2. Shift mode in sign-off, worst slack

   =====================  ===============  ===============
   Configuration          Setup at SS      Hold at FF
   =====================  ===============  ===============
   cgra_tile              +4,864.3 ps      +12.9 ps
   cgra_array             +4,536.1 ps      +8.5 ps
   cgra_array_eco         +4,536.7 ps      +8.5 ps
   cgra_tile_1000         +4,844.5 ps      +12.1 ps
   cgra_array_1000        +4,537.1 ps      +9.7 ps
   cgra_array_1000_eco    +4,537.5 ps      +9.7 ps
   =====================  ===============  ===============

3 Whole runs
============

Every configuration gave SIGNOFF PASS in its whole run. Each grade's run
counted one failed step, ``eco-frozen``: the new base top gives the cells
that the ECO removes other names, so the frozen lists were written again
from the ECO records (``make eco-frozen-write``, 34 and 40 names) while the
runs went on, before either ECO top's sign-off started, and committed as
7ac6918. Table 3 gives the main steps.

.. table:: Table 3. Steps of the whole runs: wall time (s), largest process (GB), machine (GB)

   =====================  ========================  ========================
   Step                   900 MHz                   1,000 MHz
   =====================  ========================  ========================
   tile-flow              36, 0.8, 3.5              36, 0.8, 4.4
   top-flow               96, 1.5, 10.5             99, 1.4, 15.3
   signoff-tile           507, 3.4, 14.3            594, 3.4, 28.7
   flat-timing            676, 3.1, 14.8            800, 3.2, 28.7
   eco-flat-timing        805, 3.1, 30.7            884, 3.2, 35.3
   signoff-top            1,279, 6.9, 30.7          1,310, 7.3, 35.3
   signoff-eco            1,242, 7.8, 35.9          1,156, 8.0, 27.0
   whole run              58 min 59 s               60 min 34 s
   =====================  ========================  ========================

The own checks passed in both grades: scan shift 10/10 (tile) and 80/80
(top), the four-state reset checks 10/10 (tile) and 11/11 (top), MBIST on
the netlist 5/5, the ECO's bench 7/7 on the patched RTL and on the ECO's
netlist, with the new reset test among them, and the target checks 49/49
(900 MHz) and 34/34 (1,000 MHz), on both base and ECO tops.

4 Figures against release 1.4
=============================

Table 4 sets the recorded figures against R33. The tiles are unchanged but
for the shift checks (25,175 timed endpoints against 25,077).

.. table:: Table 4. Sign-off figures, R33 and this run

   ==========================  ========================  ========================
   Figure                      900 MHz, R33 / R34        1,000 MHz, R33 / R34
   ==========================  ========================  ========================
   top setup at SS             +55.1 / +120.8 ps         +47.6 / +27.7 ps
   top hold at FF              +9.9 / +8.5 ps            +6.6 / +9.7 ps
   ECO top setup at SS         +53.7 / +120.6 ps         +49.2 / +28.8 ps
   ECO top hold at FF          +9.9 / +8.5 ps            +6.3 / +9.7 ps
   flat setup at SS            +29.5 / +29.5 ps          +27.8 / +27.8 ps
   flat hold at FF             +10.3 / +9.0 ps           +8.5 / +9.8 ps
   top power                   116.912 / 116.954 mW      127.762 / 128.746 mW
   ECO top power               116.925 / 116.963 mW      127.775 / 128.756 mW
   top synthesized cells       15,081 / 15,881           15,050 / 15,808
   top cell area               3,443.7 / 3,649.3 um2     3,360.6 / 4,105.9 um2
   top IR drop                 1.40 / 1.40%              1.54 / 1.50%
   ==========================  ========================  ========================

The ECO of release 1.2 added 145 cells to the 900 MHz top and 147 to the
1,000 MHz top (fillers aside, at most 200), moved none, and removed 29 and
35 start cells. The 900 MHz top's power goal (128.214 mW) is met by
11.26 mW. The 1,000 MHz
top grew by 745 um2 of cells and draws 0.98 mW more. Its layout missed
setup by 26.7 ps at global routing after the clock stage, so the route
stage's repair ran, met timing in its first step, and in its last step,
which sizes and buffers every cell together, added 5,697 buffers
(``load_slew``) and resized 5,096 cells on paths that had met. The 900 MHz
top had no miss there, and this step did not run. Repairing the failing
paths alone was not tried.

5 Release bars
==============

The release bars ran in four queues of ``-j 4`` on the clone of the whole
runs, with the figures that those runs recorded in ``runs/signoff.csv`` and
the rewritten frozen lists (both committed since), from 14:53:53 to
16:06:56: the 900 MHz top then tile, the 900 MHz ECO top, the 1,000 MHz top
then tile, and the 1,000 MHz ECO top. The 1,000 MHz grade's whole run shared
the machine until 15:02, and a continuous-integration run from 15:25 to
15:44. Table 5 gives each configuration's result.

.. table:: Table 5. Release bars, commit 749b454

   =====================  =========  ==========  ===============================================================================
   Configuration          Wall (s)   Largest     Summary line
   =====================  =========  ==========  ===============================================================================
   cgra_tile              1,376      3.6 GB      SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cgra_array             2,409      6.6 GB      SIGNOFF PASS cgra_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cgra_array_eco         2,583      7.7 GB      SIGNOFF PASS cgra_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
   cgra_tile_1000         1,182      3.6 GB      SIGNOFF PASS cgra_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cgra_array_1000        2,666      6.7 GB      SIGNOFF PASS cgra_array_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cgra_array_1000_eco    2,748      8.0 GB      SIGNOFF PASS cgra_array_1000_eco: 31 passed; not applicable: antenna, rebuilt, faults
   =====================  =========  ==========  ===============================================================================

All six give SIGNOFF PASS, so release 1.5 is released, built at commit
749b454.

6 Not run or not read
=====================

The power breakdowns by unit (``make power-breakdown``) were not run on
this run's sign-off runs, and the tile's gate, tree and hold buffer tables
of R32 were not read again. Which paths the 1,000 MHz top missed at global
routing was not read.
