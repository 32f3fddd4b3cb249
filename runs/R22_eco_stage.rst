======================================================
R22: the ECO stage on the routed 1.1 tops, both grades
======================================================

The MBIST-over-AXI change of release 1.2 was first run as an ECO on copies
of the routed 1.1 tops of R18 and R19, to find how the router's netlist
update treats a signed-off layout and what the stage must hold. Each trial
below changed ``flow/cgra_array/eco.tcl`` or the target netlist that it
hands to the router, and ran the stage again from the same start database
(about 30 s a run). Table 1 gives the trials at 900 MHz.

.. table:: Table 1. Trials of the ECO stage, 900 MHz

   =====  =======================================================  ==============================================================
   Trial  Stage                                                    Result
   =====  =======================================================  ==============================================================
   1      netlist update to the synthesized patched netlist        5,717 registers lose their scan cells, 530 cells go (490 SE and
                                                                   SI buffers, 3 lockup latches), 1,248 start cells move
   2      target netlist with the start's scan connections         28 inputs change, 70 gates come, 35 go; 9 start cells move,
                                                                   2 change function in place, every filler is taken out
   3      start cells locked, changed ones replaced, fillers back  no start cell moves; setup -31.9 ps at SS into u_mbist.fail[*]
   4      timing repair with start cells held, hold repair too     setup +84.0 ps; hold repair adds 542 buffers for 3 endpoints
   5      hold repair left out                                     102 cells added, setup +84.0 ps; sign-off fails slew on 6 pins
   6      repair_design with start cells held                      2,190 cells added, 3,674 fillers taken
   7      repair_design with start cells and other nets held       158 cells added (56 buffers), setup +84.1 ps, slew met
   =====  =======================================================  ==============================================================

The router's netlist update changes a design until its registers,
blocks and ports get the signals of a new netlist, and keeps the cells that
still serve. Given the synthesized netlist of the patched RTL (trial 1), it
took the plain flops of synthesis for the truth and removed scan. The target
netlist now carries the start layout's scan connections
(``scripts/eco_netlist.py``, from the map that ``eco_scan_map.tcl`` traces
through buffers in the start database): every start register is its scan
cell again with the same SI and SE sources, the three lockup latches come
back under their names, and the five new registers become scan cells in the
chain behind ``u_registers.irq_status[2]`` (chain 13, 2,394 to 2,399
cells). The clock tree, the hold buffers and the SE tree then pair up as
cells that still serve.

The update also placed gates of changed function at the old instance and
nudged neighbours (trial 2). The stage now puts each start cell that
changed function into a new instance (``eco_replaced_N``), restores the
place and orientation of every other start cell and locks them while the
router places the new cells, and puts back the fillers that no new cell
needs under their own names. The frozen check of sign-off does not count
fillers; the stage's record (``reports/eco_changes.rpt``) lists them.

The new request logic first missed setup by 31.9 ps at 900 MHz and
322 ps at 1,000 MHz, on the path from the AXI write strobe through the CPU
cancel and abort to the enables of ``u_mbist.fail`` and ``active``, where a
new AO32x1 drove a 1,000 um net into all eight fail flops (228 ps). Timing
repair sized the new cells. Hold repair in the stage's session, which times
with scan_en and test_mode free, saw scan paths that no sign-off mode has
and padded them with 542 buffers (trial 4); it was dropped, and sign-off's
hold in every mode decides. Two new gates then drove long start nets over
the 320 ps slew limit (``_25197_/B`` at 347 ps). Unbounded, repair_design
mended the whole design's estimates (trial 6); with the start cells and
every net that reaches no new cell held (dont_touch), it added 56 buffers
on the new logic's nets.

Table 2 gives the last trial in each grade.

.. table:: Table 2. ECO stage, last trial, flow figures

   ===================================  ===============  ===============
   Figure                               900 MHz          1,000 MHz
   ===================================  ===============  ===============
   nets with other pins (update)        284              295
   start cells replaced in place        2                8
   cells added (logic, buffers)         158              150
   start cells removed (logic)          33               30
   fillers in taken sites               588              557
   start cells moved                    0                0
   nets with changed pins               339              338
   setup at SS, flow, before / after    -31.9 / +84.1    -322 / +39.8
   hold at FF, flow                     +9.3             +8.2
   ===================================  ===============  ===============

On these copies the ECO tops passed, by ``signoff run --only``, frozen (7
items), equiv, rtl, structure, crossings, placement, routing, LVS, slack
(84 items), clocks, sdc, constrained and exceptions at both grades, and the
own scan (80/80), four-state (11/11) and MBIST-through-TAP (5/5) netlist
benches. Power and IR failed to run there because the bench still reached
inside the design; the bench was then recast into two runs at the ports.
The release run (R23) rebuilds both grades from a clean clone and signs off
the result.
