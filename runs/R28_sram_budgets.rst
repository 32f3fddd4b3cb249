=====================================================
R28: the layout's slack budgets for the SRAM paths
=====================================================

R27 left one miss of the target checks on attempt 2's 900 MHz tops: the
paths that end at an SRAM pin in mbist mode had +358.0 ps (cgra_array) and
+356.7 ps (cgra_array_eco) at SS against release 1.2's +405.5 and +405.0
ps. This run mends it at its cause and measures the rebuilt 900 MHz top.
Commit 6c05630 holds the change; the databases were built in the working
copy of attempt 2 (the tile of R27, the same top netlist: synthesis wrote
the same file byte for byte).

1 Cause
=======

The layout times the top in func mode with ``u_mbist.active`` free, so it
sees both inputs of each SRAM wrapper's write-data multiplexer, and the
paths into the SRAMs with 260 to 400 ps to spare. Before detailed routing,
repair sizes every cell for slack and area and rebuilds buffer trees; with
so much to spare it traded these paths for area. On R27's top, synthesis
had given the write data's cone another form (OR2x4 and INVx5 where 1.2 had
INVx1 and AND2x2), and repair drove ``u_mbist.data_value`` into its 512
``wd_in`` pins through seven rebuffers on the worst branch. A timer session
with sign-off's SPEF and libraries gave the sign-off figure again to the
tenth of a ps (+362.0 ps at ``g_bank[6].u_sram.u_ram/wd_in[60]``, a launch
at 431.6 ps of clock latency against 321.2 at the SRAM).

2 Change
========

``flow/cgra_array/sram_budgets.tcl``, sourced by the placement, clock and
routing stages after the constraints, and never by sign-off, sets two
``set_max_delay`` of (period - budget) at 900 MHz: every path from clk into
an SRAM's inputs at 285 ps, and ``u_mbist.data_value`` into the 512 write
data pins at 421 ps. With the clock latencies kept, such a limit equals the
period check less the budget, so the layout sees each path with its slack
less the budget and repairs it when that falls short. The budgets are the
release 1.2 slack (270.0 and 405.5 ps) plus 15 ps, the layout's estimate
having read these paths under sign-off's on R27's top: 344.0 against
358.0 ps at ``wd_in[21]`` (14 ps), and 259.6 ps at ``addr_in[0]`` against
sign-off's worst func path into an SRAM, 283.9 ps (24 ps; sign-off's
endpoint for that figure was not kept). The exceptions only tighten, in the
layout alone; the 1,000 MHz grade, which has no such target, gets none.
The stamps of the three stages name the file (``tools/top.mk``).

On R27's routed top the budgets showed 592 SRAM inputs, the write data at
-77.0 ps of budget slack and a total of -3,250.9 ps.

3 Result
========

.. table:: Table 1. The 900 MHz top before (R27, attempt 2) and after

   ==========================================  ==================  ==================
   Figure                                      R27                 R28
   ==========================================  ==================  ==================
   Layout: worst setup after placement         +202.0 ps           +152.0 ps
   Layout: hold buffers, clock stage           32 + 1,213          40 + 1,008
   Layout: hold buffers, routing stage         788                 3 + 655
   Layout: final cells                         20,459              20,042
   Layout: final setup at SS, hold at FF       +150.4, +9.1 ps     +115.2, +9.5 ps
   Layout: addr_in[0] from u_mbist.active      +259.6 ps           +457.1 ps
   Layout: write data from data_value          +344.0 ps           +583.4 ps
   Sign-off setup at SS, hold at FF            +168.8, +9.1 ps     +126.4, +7.5 ps
   Sign-off slack, electrical, corners         PASS                PASS
   Sign-off power (sustained window)           137.293 mW          137.049 mW
   Sign-off static IR drop of the top          see R27             1.40%
   ==========================================  ==================  ==================

The layout rows come from ``build/cgra_array/logs`` and from a timer
session on each final database with the layout's SPEF (both tops' files
are kept under ``/var/cache`` on the machine, not in the repository). The
sign-off rows come from ``signoff run signoff/cgra_array.toml --only
slack,electrical,corners`` and ``--only power,ir`` on the new database.

.. table:: Table 2. The SRAM target checks at 900 MHz (scripts/sram_slack.py)

   =========  ===============  ==============  ==========  ==========
   Mode       Kind             Release 1.2     R27         R28
   =========  ===============  ==============  ==========  ==========
   func       ends at SRAM     +270.0 ps       +283.9      +460.3
   func       starts at SRAM   +832.8 ps       +841.4      +835.6
   shift      ends at SRAM     +9,159.0 ps     +9,172.9    +9,349.3
   shift      starts at SRAM   +9,721.8 ps     +9,730.4    +9,724.6
   capture    ends at SRAM     +270.0 ps       +283.9      +460.3
   capture    starts at SRAM   +832.8 ps       +841.4      +835.6
   mbist      ends at SRAM     +405.5 ps       +358.0      +505.6
   mbist      starts at SRAM   +832.8 ps       +841.4      +835.6
   =========  ===============  ==============  ==========  ==========

Every check passes. The paths that start at an SRAM (``rd_out`` into the
spine's ``bank_word`` registers) have no budget and keep 2.8 ps over their
release 1.2 slack: their slack comes from the SRAM's clock-to-output and the
clock skew at the spine, which repair does not change, so a budget would
make repair work on the MBIST comparators behind the same pins instead.
This margin is the smallest of the target checks and is listed as a weak
point.

The top's worst setup fell from +168.8 to +126.4 ps and its hold from +9.1
to +7.5 ps at FF; both pass sign-off, and +126.4 ps keeps the +10 ps target.
Repair spent fewer hold buffers (1,663 against 2,001) and the top's power
fell by 0.24 mW.

4 The ECO on the new start layout
=================================

The ECO stage ran on the new routed top unchanged: 150 cells added
(fillers aside), none moved, 28 start cells removed and five registers
added. Its frozen exceptions are therefore new names: ``make eco-frozen-write``
(``scripts/eco_frozen.py``) wrote them into ``signoff/cgra_array_eco.toml``
from ``reports/eco_changes.rpt``, and into ``signoff/cgra_array_1000_eco.toml``
from R27's 1,000 MHz ECO record (154 cells added, 28 removed); ``make
eco-frozen`` then passed on both, and the old lists, from release 1.2's
records, were rejected by it. ``make eco-frozen-negative`` showed the check
reject a configuration with one name left out and a record with an
unparsed row. The whole sign-off runs the check after the ECO stage.
