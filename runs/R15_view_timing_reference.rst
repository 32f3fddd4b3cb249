======================================================
R15: tile view against flat timing at the scan_in pins
======================================================

R13 left ``make check-view-timing`` failing at SS. The tile's timing view
gave 5.9 ps more hold slack and 6.1 ps less setup slack than flat timing at
all 16 scan_in pins, against the 5 ps allowed. The cause is not in the view.
The top's constraints count the scan_in budgets from a different register in
the two sessions of the check.

1 Cause
=======

The top's port budgets count from the clk register nearest the mean clock
arrival (``at_mean_arrival``). Through the view the tiles are macros, so
only the top's 5,623 registers count, as in the top's flow and sign-off.
Flat, the tiles' 32,600 registers join them and move the mean, because they
sit earlier on the tree than the top's own registers (Table 1). Since R12
each top chain starts with its tile's chain, so each tile's scan_in is
driven from a top input port. Its launch is therefore the external delay at
the reference register, and the shift of that register moves every scan_in
slack by the same amount.

Table 1 gives the mean arrival of the clk registers at the clock pins and
the register chosen from it.

.. table:: Table 1. Mean clk arrival and reference register, ps

   ======  ======  ========  =====  ====================================  ====================================================
   Corner  Flat    Top only  Shift  Flat reference                        View reference
   ======  ======  ========  =====  ====================================  ====================================================
   SS      341.45  347.49    -6.04  g_tile[1].u_tile/u_pe1.operand_b[26]  u_mbist.mismatch_seen[7]
   FF      208.40  210.86    -2.46  g_tile[5].u_tile/bank[5]              u_spine.g_read_match[1].u_data.g_stages.stage[0][7]
   ======  ======  ========  =====  ====================================  ====================================================

Table 2 compares the hold path into g_tile[7].u_tile/scan_in[1] at SS stage
by stage (``report_checks -path_delay min -fields {slew cap input_pins}``,
data falling, from the top's scan_in[15]). Flat, the tile's part is taken
from its first clock buffer and from input1195/A.

.. table:: Table 2. Hold path into g_tile[7].u_tile/scan_in[1] at SS, ps

   ===============================================  ============  ============
   Stage                                            Flat          View
   ===============================================  ============  ============
   Launch, early clock at the reference register    315.74        321.68
   scan_in[15] through rebuffer109 and rebuffer110  94.15         94.15
   Wire to the tile (slew at the tile)              2.57 (30.74)  2.53 (30.71)
   Data arrival at the tile                         412.46        418.36
   Late clock at the tile                           197.86        197.52
   Tile's hold requirement from its pins            92.59         92.92
   Clock uncertainty                                8.00          8.00
   Clock reconvergence pessimism                    0.00          0.00
   Slack                                            114.01        119.92
   ===============================================  ============  ============

Flat, the tile's hold requirement is its clock insertion to the first scan
flop (175.78 ps, late derate) plus the SI hold time (10.48 ps) less the data
delay from the pin to SI (93.67 ps, early derate). The view's arc gives
92.92 ps at the real slews (33.2 ps clock, 30.7 ps data), inside both table
indices. The view is 0.3 ps pessimistic inside the tile, and the 5.94 ps
launch shift makes the whole difference. The setup path shifts by 6.14 ps
the other way, since the late arrivals of the two reference registers differ
by that much.

This rules out the candidates inside the view. The slew and cap at the pin
agree within 0.1 ps, and the 2-D check tables are read at the real slews,
so the ideal slew at which the view was written does not enter. Derates are
applied once, early on the data and late on the clock, and the top does not
derate the check arc again. Neither model gives reconvergence credit, and
neither counts the 8 ps hold uncertainty into the arc. The tile's own input
delay at scan_in does not reach the arc.

2 Fix
=====

The check's flat session now leaves the tiles' registers out of the mean, so
both sessions count the top's budgets from a top register, as the view
session, the top's sign-off and the array's hand-off SDC do (the hand-off
SDC names u_result_buffer.g_entry[0].entry[0] for clk, chosen over all
corners). Each session writes the registers that it counts from, per clock,
beside its slacks, and ``scripts/view_timing.py`` fails when the flat and
view sessions differ. The 5 ps bound is unchanged. Given the R13 flat slacks
with the register that the old flat session counted from, the comparison
gave::

   FAIL  slow: the port budgets of clk count from g_tile[1].u_tile/u_pe1.operand_b[26]$_DFF_P_/CLK flat and from u_mbist.mismatch_seen[7]$_DFFE_PP_/CLK through the view
   FAIL  slow hold: the view gives more slack than flat timing by over 5.0 ps at 16 ports, +5.9 ps at g_tile[7].u_tile/scan_in[1]

The views were not changed. Written again from the R13 database, one corner
a session, the slow, fast and typical Liberty and the LEF are identical to
those that the top's flow and sign-off read, so no arc of the top moves.

3 Results
=========

``make check-view-timing THREADS=4`` on the R13 databases passed in 41 s
and still refused the slow corner through the fast view. Only the flat
slacks at the 16 scan_in pins moved, by -6.14 ps setup and +5.94 ps hold at
SS and by -1.74 ps and +3.17 ps at FF. Table 3 gives the view minus flat
slack over the 2,599 tile ports before and after.

.. table:: Table 3. View minus flat slack, ps

   ======  ======  ==============  ==============  ==============  ==============
   Corner  Check   All, before     All, after      scan_in before  scan_in after
   ======  ======  ==============  ==============  ==============  ==============
   SS      setup   -6.1 to +0.2    -1.3 to +0.2    -6.1            0.0
   SS      hold    -0.2 to +5.9    -0.2 to +0.8    +5.9            -0.1 to 0.0
   FF      setup   -1.7 to +0.7    -0.6 to +0.7    -1.7            0.0
   FF      hold    -0.8 to +3.2    -0.8 to +0.3    +3.1 to +3.2    -0.1 to 0.0
   ======  ======  ==============  ==============  ==============  ==============

The flat timing check (``make flat-timing``) still takes the mean over every
register, the tiles' included, so it can count the top's budgets from a tile
register, as the flat session of this check did before. Which register it
picks was not checked. Flat hold slack at the scan_in pins is 91 ps or more
either way. The view timing check covers func mode and the SS and FF corners
only.
