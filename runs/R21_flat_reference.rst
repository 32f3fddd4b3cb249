======================================================
R21: flat timing counted from the top's own registers
======================================================

In release 1.1 at 1,000 MHz the flat timing check gives +0.8 ps of hold at
FF on the load port's inputs (``load_data[123]`` into
``u_load_port.g_slot[0].slot_beat[123]``), and the top's sign-off gives
+7.0 ps on the same path. R19 left open how much of the 6.2 ps comes from
the register that the port budgets count from. All sessions below read the
release 1.1 databases of R18 and R19 in func mode. Flat sessions ran with ``sta -threads 4``, two at a time, in 8 to 9
min each (the measuring lines added 3 min) and 4.6 GB.

1 Reference registers
=====================

The top's constraints count every port budget from the register whose
clock arrival, midway between early and late, is nearest the mean over the
session's registers (``at_mean_arrival``). Sign-off times the top with the
tiles and SRAMs as macros and leaves them out, so it counts 5,615 clk
registers. The flat check counted all 38,239, the tiles' among them, and
the tiles' registers are clocked earlier. Table 1 gives the mean clk
arrival and the register chosen in each case.

.. table:: Table 1. Mean clk arrival and reference register, 1,000 MHz, ps

   ==========================  ======  ======  ======  ==================================================================
   Registers counted           Count   SS      FF      Reference (arrival SS / FF)
   ==========================  ======  ======  ======  ==================================================================
   All, flat (before)          38,239  327.55  193.33  g_tile[6].u_tile/u_pe0.u_fma.stage2_addend_window[28] (327.52 / 193.29)
   Top, flat (after)           5,615   339.21  198.77  u_result_buffer.tail[3] (339.22 / 198.82)
   Top, sign-off, SS session   5,615   337.83  n/a     g_bank[1].u_addr_gen.ram_addr[5] (337.83)
   Top, sign-off, FF session   5,615   n/a     206.61  u_spine.g_bank[7].bank_word[30] (206.61)
   ==========================  ======  ======  ======  ==================================================================

The axi_clk and jtag_tck registers are all in the top, so their references
did not move (``scan_lockup_axi_1`` and ``u_tap.data_shift[18]``). Flat, the
top's registers arrive 7.8 ps earlier at FF than in sign-off. Section 3
gives the cause.

2 Results
=========

Table 2 gives the flat check's worst slack before and after the change, in
func mode at 1,000 MHz. Capture and mbist gave the same figures as func in
release 1.1 and were not run again. The worst hold at FF is the load port's
path in every session. The "top, with SRAMs" column is the first version of
the change, which still counted the 8 SRAMs (5,623 registers) and chose
``u_result_buffer.tail[1]``.

.. table:: Table 2. Flat worst slack, func mode, 1,000 MHz, ps

   ============  ===============  ================  ===============
   Check         All registers    Top, with SRAMs   Top (R21)
   ============  ===============  ================  ===============
   setup SS      +24.4            +24.4             +24.4
   hold SS       +7.8             +17.5             +17.6
   setup FF      +236.1           +229.7            +229.6
   hold FF       +0.8             +5.2              +5.3
   ============  ===============  ================  ===============

The worst hold path at FF, before and after:

.. code-block:: text

   all registers: slack +0.79 ps
     g_tile[6].u_tile/u_pe0.u_fma.stage2_addend_window[28]$_DFF_P_/CLK   178.59   reference, early
     load_data[123] (in)                                                 179.30
     hold6899/Y (BUFx4), rebuffer33/Y (BUFx3)                            206.93
     u_load_port.g_slot[0].slot_beat[123]$_DFF_P_/D                      215.04   data arrival
     u_load_port.g_slot[0].slot_beat[123]$_DFF_P_/CLK                    202.09   capture, late
     clock uncertainty 8.00, library hold time 4.15                      214.25   required

   top registers, with SRAMs: slack +5.18 ps
     u_result_buffer.tail[1]$_DFFE_PP_/CLK                               182.98   reference, early
     u_load_port.g_slot[0].slot_beat[123]$_DFF_P_/D                      219.43   data arrival
     u_load_port.g_slot[0].slot_beat[123]$_DFF_P_/CLK                    202.09   capture, late

   top registers (R21): slack +5.28 ps
     u_result_buffer.tail[3]$_DFFE_PP_/CLK                               183.08   reference, early
     u_load_port.g_slot[0].slot_beat[123]$_DFF_P_/D                      219.53   data arrival
     u_load_port.g_slot[0].slot_beat[123]$_DFF_P_/CLK                    202.09   capture, late

The reference explains 4.5 ps of the 6.2 ps. The launch moves by the
difference of the two references' early arrivals (4.49 ps), and nothing
else on the path changes. Setup at SS is unchanged, since its worst path
lies inside tile 3.

3 The remaining 1.7 ps
======================

The rest was found by timing the top alone with the tile's fast Liberty
view in ``sta``, from the top's final netlist, with the tiles and SRAMs left
out of the mean as in sign-off. One change was made at a time (Table 3).
With the sign-off's own SPEF and one corner the session gives +7.01 ps, the
sign-off's figure, with the same reference register.

.. table:: Table 3. Hold into slot_beat[123] at FF, one change at a time, ps

   =====================================================  ===========================  ======  =======  ======
   Session                                                Reference                    Launch  Capture  Slack
   =====================================================  ===========================  ======  =======  ======
   Flat, all registers (release 1.1 check)                g_tile[6] stage2 window[28]  178.59  202.09   +0.79
   Flat, top registers (R21)                              u_result_buffer.tail[3]      183.08  202.09   +5.28
   View, both corners, SPEF read once                     u_result_buffer.tail[3]      183.08  202.09   +5.28
   View, both corners, SPEF read for each corner          u_spine.g_bank[2].lane_...   191.08  209.19   +6.64
   View, FF only, flow's SPEF                             u_centre_data stage[2][15]   191.71  209.19   +7.27
   View, FF only, sign-off's SPEF                         u_spine.g_bank[7].bank_...   192.47  209.17   +7.01
   Sign-off                                               u_spine.g_bank[7].bank_...   192.5   209.2    +7.0
   =====================================================  ===========================  ======  =======  ======

Table 4 splits the 6.2 ps by cause.

.. table:: Table 4. Causes of the 6.2 ps, hold at FF

   ========================================================  ========
   Cause                                                     ps
   ========================================================  ========
   Reference over all registers, tiles included              +4.5
   Tile's flat netlist against its view                      0.0
   SPEF read once in a two-corner session                    +1.4
   One reference for both corners, not one for each corner   +0.6
   Flow's SPEF against the sign-off's own extraction         -0.3
   Total                                                     +6.2
   ========================================================  ========

The largest remaining part is in how the parasitics are read. The flat
check reads each SPEF once, without ``-corner``, into a session with two
corners. OpenSTA 3.1 then annotates the wire capacitance for the slow
corner only, and the fast corner times every net with its pin capacitance
alone. On the clk port's net, ``report_net`` gives::

   read once, slow:              Wire capacitance: 0.162-0.162   Total capacitance: 1.850-2.420
   read once, fast:              Wire capacitance: 0.000         Total capacitance: 2.181-2.715
   read for each corner, fast:   Wire capacitance: 0.162         Total capacitance: 2.343-2.877

Every clock buffer of the top is then faster at FF. The capture clock at
``slot_beat[123]`` arrives at 202.09 ps instead of 209.19 ps, and the mean
of the top's registers at 198.8 ps instead of 206.6 ps. The launch moves
with the mean and the capture moves with its branch, which leaves 1.4 ps
of hold at this endpoint. The SS corner is read correctly. The tile's
view and the flat tile give the same slack on this path, which does not
enter a tile.

The 0.6 ps is the choice of one register for both corners. A session with
both corners takes the register that is nearest the mean at SS and FF
together, while each sign-off session has one corner and takes the register
nearest its own mean. The extraction part is the sign-off's own RCX run
with its via resistances, which the flat check does not read.

4 Fix
=====

The flat check now hides the tiles' registers and the SRAMs from
``at_mean_arrival`` while it reads the constraints, so it counts the port
budgets from the same 5,615 clk registers as sign-off. It prints the
register that each clock counts from, with its arrival at SS and FF, and
fails when a clock counts from no register or from a tile register. The
flat check in every mode reads the same ``scripts/flat_timing.tcl``, and
the view check (R15) already counted from the top's registers.

Reading the top's SPEF once for each corner (``read_spef -corner``)
corrects the top alone (Table 3), but in the flat session the eight reads
of the tiles' SPEF with ``-path`` and ``-corner`` left the top's nets
without parasitics. The reference arrival fell to 204.3 ps at SS and
119.8 ps at FF, and hold to -94.3 ps, with or without ``-name``. The check
therefore now runs one session for each mode and corner, with
``define_corners`` naming that corner alone, as sign-off does
(``CORNER=slow`` or ``fast``, ``build/checks*/flat_MODE_CORNER.log``). This
removes the 1.4 ps and the 0.6 ps together, at twice the sessions (about
4.6 GB and 7 min each). Table 5 gives the result on the same databases.

.. table:: Table 5. Flat worst slack, func mode, 1,000 MHz, one corner a session, ps

   ============  ==========  =================================================
   Check         Slack       Reference register (arrival)
   ============  ==========  =================================================
   setup SS      +24.4       u_result_buffer.tail[3] (339.2)
   hold SS       +17.6       u_result_buffer.tail[3] (339.2)
   setup FF      +228.5      u_spine.u_centre_data.g_stages.stage[2][15] (206.3)
   hold FF       +7.3        u_spine.u_centre_data.g_stages.stage[2][15] (206.3)
   ============  ==========  =================================================

Flat hold at FF on ``load_data[123]`` is now +7.3 ps against the top's
sign-off +7.0 ps. The remaining 0.3 ps is the flow's SPEF against the
sign-off's own extraction (Table 4), which the flat check does not redo.

5 Negative test and what was not run
=====================================

``make flat-timing-negative GRADE=1000`` with one corner a session still
rejects ``tests/cases/flat_func_tight.sdc``. At SS it fails on setup and
hold over the whole array (-434.6 ps and -174.4 ps) and on the links
between tiles (chain 0 to 1, -2.9 ps of setup), and at FF on hold.

The 900 MHz grade was not measured apart. In release 1.1 its flat worst
hold in func, capture and mbist is a register path (+8.4 ps at FF, into
``u_spine.g_bank[7].lane_word[25]/SI``), and only shift has its worst hold
on a port (``axi_araddr[9]``, +9.8 ps at FF), on axi_clk, whose registers
are all in the top. Both grades' whole runs of release 1.2 (R23) run the
check in every mode at both corners.
