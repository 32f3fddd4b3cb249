.. ============================================================================
.. integration.rst : notes for placing the array in the processor
.. ============================================================================

=====================
Integration notes
=====================

The array is delivered as a hard block, ``cgra_array``, which contains eight
placed copies of the hard tile ``cgra_tile``. The processor carries four copies
of the array. Every port of the array is on its west edge, and its supply
comes from bumps over the whole block.


1 Hand-off views
================

Table 1 lists the views that the Makefile builds for each level. The tile's
views are needed only for flat timing and for checks inside the array, because
the array's GDS already contains the tiles.

Table 1. Hand-off views

==================  ==========  ==========  ===========================================
View                cgra_tile   cgra_array  Notes
==================  ==========  ==========  ===========================================
GDS                 yes         yes         the array's GDS includes the tile's, the SRAM is an empty cell
LEF                 yes         yes         abstract with pins and blockages
Liberty             yes         yes         timing models at SS, FF and typical
Netlist             yes         yes         final routed netlist, scan stitched
SPEF                yes         yes         parasitics, one extraction for every corner
SDC                 yes         yes         one file per mode
Scan definitions    yes         yes         cells of each chain in shift order
==================  ==========  ==========  ===========================================

The scan definitions are traced from the final netlist of each level. The kit
gives the SRAM (fakeram_256x64) a LEF and a typical-corner Liberty model only,
so its GDS cell is empty and the array's Liberty views at every corner are
estimates on its paths.


2 Clocks
========

clk and axi_clk come from the processor, with axi_clk divided from clk by 2 so
that its rising edges coincide with every other rising edge of clk. The AXI
ports must be launched and captured by axi_clk at the processor side. The
crossings between the two clocks inside the array are timed paths with no
synchronizers, so the skew between the clk and axi_clk ports must stay within
30 ps in either direction at every corner. The array builds its axi_clk tree to
the latency of clk at its control block. Table 2 gives the uncertainty that the
constraints apply, in which the 30 ps of port skew are added between the two
clocks.

Table 2. Clock uncertainty

==============================  ==========  ==========
Paths                           Setup (ps)  Hold (ps)
==============================  ==========  ==========
within one clock                30          8
between clk and axi_clk         60          38
==============================  ==========  ==========

jtag_tck runs at up to 50 MHz (20 ns) and is asynchronous to both. In shift
mode clk and axi_clk are driven from one tester source at 10 ns, in phase. The
insertion delay of each clock inside the array is given in its Liberty views.


3 Resets and tie-offs
=====================

rst_n and axi_rst_n may be asserted and released at any time, because each is
synchronized inside its own domain. Both resets are synchronous inside, so their
clocks must run while they are asserted, and each must stay low for at least 3
cycles of its clock. jtag_trst_n resets the TAP asynchronously and needs no
clock. The three resets may be released in any order. In test mode both
synchronizers are bypassed, and the tester drives the synchronous resets
directly.

A reset of one domain leaves the other domains running. Table 3 gives the
effect of each reset alone, and section 8.4 (Resets) of the interface document
gives the outcome of each access that meets a reset.

Table 3. A reset of one domain alone

=============  ==========================================================================
Reset          Effect
=============  ==========================================================================
rst_n          Clears the register map, the queue, the running job, the result buffer, the
               MBIST state and every tile, while the SRAM contents stay. The AXI port
               accepts no new address or data until the core and all tiles have left reset,
               and answers an access already accepted with SLVERR.
axi_rst_n      Abandons the AXI transaction in flight without a response and clears irq.
               Registers, queued and running jobs, loads, results, an MBIST run and a
               pending MBIST request continue. The processor's side of the AXI port must
               therefore be reset with axi_rst_n.
jtag_trst_n    Puts the TAP in Test-Logic-Reset with IDCODE selected and drops the TAP's
               MBIST request, which aborts a run that the TAP started. Nothing in clk or
               axi_clk changes, and a run or request of the CPU goes on.
=============  ==========================================================================

Table 4 gives the connections for ports that a chip does not use.

Table 4. Tie-offs

=======================  ==================================================================
Port                     Connection when unused
=======================  ==================================================================
test_mode                0 in functional use
scan_en, scan_in         0 in functional use
scan_out                 may be left open
jtag_trst_n              the chip's power-on reset, never left open
jtag_tck                 0
jtag_tms, jtag_tdi       1
jtag_tdo                 may be left open
axi_awprot, axi_arprot   any value, they are ignored
load_valid               0 when no bank is loaded from outside
irq                      may be left open when software polls STATUS
=======================  ==================================================================

jtag_trst_n must be asserted at power-up, also in a chip that never uses the
TAP. The TAP's MBIST request flop has no other reset, and with jtag_tck stopped
it can power up at 1. Such a level never arms a run and does not hold back the
CPU's runs, but MBIST_RESULT.TAP_REQUEST reads 1, which shows that the reset is
missing.


4 Port timing
=============

Port budgets are the time that the processor takes outside the array, as input
and output delays in the array's constraints. They count from the clock edge at
the array's registers, because the constraints refer each delay to a register
near the mean arrival of the array's clock tree. The processor therefore meets
them against its own clock balanced to the insertion delay in the Liberty views.
Every minimum delay is 0, so an input must hold until the clock edge at the
registers and an output may change at it. Table 5 gives the maximum delays by
mode. The ports are driven by a BUFx2 cell and loaded with 10 fF in every mode.

Table 5. Port budgets outside the array, maximum delay in ps

==============================================  ========  ======  ======  =======  ======
Ports                                           Clock     func    shift   capture  mbist
==============================================  ========  ======  ======  =======  ======
load_valid, load_data (in), load_ready          clk       500     500     500      500
result_ready (in), result_valid, result_data    clk       450     450     450      450
AXI4-Lite inputs and outputs, irq               axi_clk   1,000   1,000   1,000    1,000
jtag_tms, jtag_tdi (in), jtag_tdo               jtag_tck  8,000   8,000   8,000    8,000
scan_in (in), scan_out                          clk       500     4,000   500      500
==============================================  ========  ======  ======  =======  ======

The period of clk is 1,111 ps and that of axi_clk 2,222 ps in func, capture and
mbist (1,000 ps and 2,000 ps in the 1,000 MHz grade), and both are 10 ns in shift, so the budgets of shift leave far more time
inside. jtag_tdo changes on the falling edge of jtag_tck. rst_n and axi_rst_n
must reach the array within one clk period (10 ns in shift), and jtag_trst_n
within one jtag_tck period, with no hold requirement. test_mode and scan_en are
static in every mode.


5 Power
=======

The array has one supply, VDD and VSS, and no power domains. Its supply
enters through bumps that land on its M9 straps, which feed the grid below
them. VDD and VSS bumps alternate in both directions on a 50 um pitch, with pads 16 um wide. The
die of 346.68 by 208.44 um (both grades) carries 7 by 4 bumps, the first a VDD bump at
(23.34, 29.22) um from the lower left corner, and the processor's bump pattern
must land on them. Table 6 gives the grid.

Table 6. Power grid of the array

======  ==========  ============  ==========  =================================================
Layer   Direction   Width (um)    Pitch (um)  Use
======  ==========  ============  ==========  =================================================
M9      vertical    1.400         5.0         bump landing, a VDD and a VSS strap 1.25 um to
                                              either side of each bump line
M8      horizontal  1.400         5.0         crosses the tiles' M7 supply pins
M7      vertical    0.544         10.8        core grid
M6      horizontal  0.288         5.4         core grid
M5      vertical    0.120         5.4         core grid, and at 2.7 um over each SRAM to its
                                              M4 rails
M1, M2  horizontal  0.018         row pitch   cell rails
======  ==========  ============  ==========  =================================================

Static IR drop must stay under 3% per rail at 1.25 times the workload's power,
which is 2.4% at the workload's power. The drops of the two levels add, so the
budget is shared as in Table 7.

Table 7. IR drop budget at the workload's power

==============  ==========  ===============  =================
Level           Budget      900 MHz, R34     1,000 MHz, R34
==============  ==========  ===============  =================
cgra_tile       0.5%        0.32%            0.38%
cgra_array      1.8%        1.40%            1.50%
reserve         0.1%
both, at 1.25x  3%          2.16%            2.36%
==============  ==========  ===============  =================

The workload draws 116.95 mW at 900 MHz and 128.75 mW at 1,000 MHz
(R34), of which the eight tiles and eight SRAMs take most. Each SRAM counts as 3 mW, an estimate, since the abstract model
carries no power figures.


6 Placement
===========

6.1 The array
-------------

The array may be placed as delivered or flipped about the x axis, which keeps
its ports on the west edge. A flip also flips the bump pattern, which with an
even number of bump rows swaps VDD and VSS at each bump position, so the
processor's bump assignment must be flipped with it. Signals use
M1 to M7 inside the array, and M8 and M9 carry only the supply.

6.2 Tiles in a derivative
-------------------------

A derivative that places the tile again must keep the rules of Table 8, on
which the tile's port budgets rest. The tile is 72.36 um square with an even
number of rows.

Table 8. Tile placement rules

=====================  ===========================================================================
Item                   Rule
=====================  ===========================================================================
Orientation            lower row flipped about x (FS), upper row mirrored (FN), so that every
                       south edge faces the central row of SRAMs and spine
Chain direction        west to east in the lower row, east to west in the upper row
Channels               10.008 um between tiles of a row, 12 um at most, with no cells
Corridor               the hop from the east end of the lower row to the upper row runs through
                       the east end of the central row, about 75 um with repeaters, so that
                       row is not blocked
Link budget            60 ps for a channel, 150 ps for the corridor
Clock pins             within 20 ps of each other between neighbouring tiles
Pin grid               the tile's origin on the M4 track grid (0.048 um), and on a row boundary
Halo                   rows stop half a channel from each tile, and one row is left out above and
                       below each macro
Supply                 M8 straps of the top cross the tile's M7 straps, which are its supply pins
SRAMs                  the bank of tile t in the column of tile t, its pin edge toward that tile's
                       address generator
=====================  ===========================================================================

In the delivered array the column pitch is 82.368 um, a tile and a channel.
A strip of 19.98 um on the west side holds the ports and the control block,
and the central row is 61.44 um high.


7 Test
======

7.1 Scan shift and capture
--------------------------

Scan testing holds test_mode at 1 throughout. scan_en selects shift (1) or
capture (0). clk and axi_clk pulse together in both, from one tester source,
and jtag_tck stays at 0 with jtag_trst_n held low, because the TAP is not
scanned and its reset keeps the TAP's MBIST request at 0. Table 9 gives the
protocol.

Table 9. Scan protocol

================  ==================================  ===========================================
Signal            Shift                               Capture
================  ==================================  ===========================================
test_mode         1                                   1
scan_en           1                                   0
clk               pulses at 10 ns (100 MHz)           one pulse
axi_clk           pulses with clk, same source        one pulse, rising with the clk pulse
jtag_tck          0                                   0
jtag_trst_n       0                                   0
rst_n, axi_rst_n  held, usually at 1                  held, or driven by the pattern
scan_in           valid 4 ns after each rising edge   held
scan_out          strobed from 6 ns after each        not strobed
                  rising edge to the next edge
================  ==================================  ===========================================

The constraints of capture and the functional modes hold scan_en at its port.
Those of shift hold it at 1 on every scan flop's SE pin and leave the port and
the clock gates' test enables free, because a gate whose test enable is held
at 1 passes no rising edge in the timer. Every register, the ones behind clock
gates included, is therefore timed in shift. The transitions of scan_en are
not timed. It is changed with the clocks stopped, at least one shift period
before the next rising edge. The capture mode is timed at the functional
clocks, 1.111 ns for clk and 2.222 ns for axi_clk (1.000 ns and 2.000 ns in the
1,000 MHz grade). A pattern shifts in as
many cycles as the longest chain has flops. The first bit out of a chain,
that of its last flop, appears at scan_out before the first shift edge.

7.2 Scan chains
---------------

The array has 16 chains on scan_in[15:0] and scan_out[15:0]. Port scan_in[c]
drives pin scan_in[c mod 2] of tile c/2 (rounded down) directly, and the tile's
chain ends in the tile's own lockup latch. The chain then passes the top's
axi_clk flops, where it has any (chains 0 and 1), and a lockup latch on axi_clk
after the last of them. It ends with a share of the top's clk flops, the last
of which drives scan_out[c]. The shares balance the 16 chains within 2% in
length. The scan definitions of each level, which come with the hand-off views,
list every chain's ports, length and cells in shift order, with the lockup
latches.

7.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted LSB
first. Capture-IR loads 0001, and Test-Logic-Reset selects IDCODE. Table 10
gives the instructions.

Table 10. TAP instructions

======  ==============  =======  ===========================================================
Code    Instruction     DR bits  Data register
======  ==============  =======  ===========================================================
0001    IDCODE          32       0x0C6A0001, manufacturer field 0 until set at integration
1000    MBIST_CONTROL   1        Capture-DR loads the request level, Update-DR sets it
1001    MBIST_STATUS    10       done, busy and the eight fail flags (Table 13)
others  BYPASS          1        captures 0
======  ==============  =======  ===========================================================

The TAP has its own instruction register and IDCODE, so in a chip with four
arrays each array's TAP is chained or selected like any other 1149.1 device.

7.4 MBIST from the CPU
----------------------

In the vehicle the CPU reaches the array only through the AXI4-Lite port. From
release 1.2 it tests the eight SRAMs at every start-up with the registers
MBIST_CONTROL and MBIST_RESULT, described in sections 2 and 6 of the interface
document. The run needs the same func conditions as a run from the TAP
(section 7.5). At start-up the CPU:

1. writes IRQ_STATUS = 0x8, which clears BIST_DONE, and sets IRQ_ENABLE[3] if it
   waits for the interrupt,
2. writes MBIST_CONTROL = 1,
3. waits for irq with BIST_DONE set, or polls MBIST_RESULT until PENDING is 0,
   BUSY is 0 and DONE is 1,
4. reads MBIST_RESULT and checks FAIL,
5. reloads the banks before its first job, because a completed run leaves every
   bank word at 0.

Step 1 and the poll condition keep the result of an earlier run from being
taken for this one. DONE and FAIL of an earlier run stay until the new run
starts, and the new run waits while a job or bank load is queued or running,
with PENDING at 1 meanwhile. On an idle array DONE is set 2,564 clk cycles after
the write reaches the register block, about 2.85 us at 900 MHz and 2.56 us at
1,000 MHz. Table 11 gives the result.

Table 11. MBIST_RESULT after a start-up

=======  ===========  =============  ===============
Bits     Field        SRAMs passing  SRAM t failing
=======  ===========  =============  ===============
[0]      DONE         1              1
[1]      BUSY         0              0
[9:2]    FAIL         0              bit 2+t set
[10]     PENDING      0              0
[11]     TAP_REQUEST  0              0
=======  ===========  =============  ===============

A start-up in which every SRAM passes therefore reads MBIST_RESULT = 0x00000001.
TAP_REQUEST at 1 does not affect the result, but shows a TAP level left at 1
(section 3).

BIST_DONE is set by a completed run of either request. Where the TAP is used as
well, a TAP run that completes while the CPU's request is pending sets BIST_DONE
at the edge at which the CPU's own run starts. After the interrupt the CPU
therefore reads MBIST_RESULT and, unless it shows PENDING 0, BUSY 0 and DONE 1,
polls it until it does.

No write of 0 is needed between start-ups. MBIST_CONTROL returns to 0 when its
run completes, so the next write of 1 starts a new run, also after a restart of
the CPU that reset only axi_rst_n or nothing in the array. axi_rst_n alone does
not stop a run or a pending request. A CPU restarted in mid-run finds
MBIST_CONTROL at 1, its write of 1 changes nothing, and it waits for the same
run. A run is stopped by a write of MBIST_CONTROL = 0 or by rst_n, and an
aborted run leaves DONE at 0 and the banks undefined.

7.5 Starting MBIST from the TAP
-------------------------------

MBIST runs in func conditions: test_mode and scan_en at 0, clk at up to
900 MHz (1,000 MHz in that grade), axi_clk at half of it, and rst_n and axi_rst_n released for at least
32 clk cycles, as in the netlist MBIST bench. A run waits until no job or bank
load is queued or running. Table 12 gives the jtag_tck
cycles that start March C- on all eight SRAMs from Test-Logic-Reset, which
jtag_trst_n or five cycles with TMS at 1 reach. TMS and TDI are set before
each rising edge, and the state is the one after that edge.

Table 12. TAP sequence to start MBIST

=====  ===  ===  ==================  ========================================================
Cycle  TMS  TDI  State               Action at the edge
=====  ===  ===  ==================  ========================================================
1      0    0    Run-Test/Idle
2      1    0    Select-DR-Scan
3      1    0    Select-IR-Scan
4      0    0    Capture-IR
5      0    0    Shift-IR            instruction register loads 0001
6      0    0    Shift-IR            bit 0 of 1000 shifts in, jtag_tdo showed 1
7      0    0    Shift-IR            bit 1
8      0    0    Shift-IR            bit 2
9      1    1    Exit1-IR            bit 3
10     1    0    Update-IR           MBIST_CONTROL selected at the falling edge
11     0    0    Run-Test/Idle
12     1    0    Select-DR-Scan
13     0    0    Capture-DR
14     0    0    Shift-DR            captures the request level, 0
15     1    1    Exit1-DR            the request bit, 1, shifts in
16     1    0    Update-DR           the request rises at the falling edge
17     0    0    Run-Test/Idle
=====  ===  ===  ==================  ========================================================

The request crosses into clk through a two-flop synchronizer. The run starts
at the second clk edge after the edge at which the first stage samples the
request, performs 2,560 operations and sets done at the 2,565th edge after
that first edge, which is 2.85 us at 900 MHz and 2.57 us at 1,000 MHz. The MBIST_STATUS synchronizers
take two more jtag_tck edges. With clk at 900 MHz and jtag_tck at 20 ns, the
tester waits at least 145 jtag_tck cycles after the falling edge in cycle 16,
in Run-Test/Idle, before it reads the status, or polls the status until done
is 1.

7.6 Reading the result through the TAP
--------------------------------------

To read the result, the tester loads MBIST_STATUS (TDI 1, 0, 0, 1 in Shift-IR)
and scans 10 bits through Shift-DR. jtag_tdo gives bit 0 before the first
rising edge in Shift-DR and the next bit before each edge that follows, and the
bits shifted in are ignored. Table 13 gives the bits.

Table 13. MBIST_STATUS

=======  =====  ======================================  =============  =============
Bit      Name   Meaning                                 SRAM passing   SRAM failing
=======  =====  ======================================  =============  =============
0        done   the last run completed                  1              1
1        busy   a run is in progress                    0              0
2 + t    fail   a read of SRAM t mismatched             0              1
=======  =====  ======================================  =============  =============

A run in which every SRAM passes reads 1 followed by nine 0s on jtag_tdo. A
failing SRAM t sets the bit that comes out in place 3 + t. done and the fail
flags keep their values from the last completed run until the next start or a
core reset. A run that aborts, because the request falls or the TAP is reset,
leaves done, busy and every fail flag at 0. After reading, the tester loads the
instruction MBIST_CONTROL and shifts in 0, which arms the next run, since a TAP
run starts only after the TAP's request has been seen at 0.

7.7 Bank contents
-----------------

A run writes every word of every bank. A completed run leaves every word at 0,
and an aborted run leaves the banks undefined. STATUS.overwritten and
IRQ_STATUS.BIST are set at the start of a run, so software knows that it must
reload the banks before the next job.


8 Checks of the hand-off views
==============================

Each level has one SPEF. The ASAP7 platform has a single set of extraction
rules with no corner in it, so the same parasitics serve the slow, typical
and fast corners. The array's timing models at every corner take the SRAM's
typical model, which is the only one it has, and their comments mark them as
estimates.

The abstract of each level is checked against its final layout. Every port
must be present, with each shape on the layout's layer, within the layout's
pin shape and on the same side, and the array's supplies, which have no pin
in its layout, must lie on their own straps. Both abstracts pass (run R10).

The tile's timing view was checked against flat timing of the array in func
mode. At each tile port the worst slack through the view is compared with
the worst flat slack, and the view must never promise more than 5 ps beyond
flat timing. Both sessions count the top's port budgets from the same
register, one of the top's own, as the top's sign-off does (R15). Table 14
gives the range over all 2,599 timed ports in each grade.

Table 14. Tile view minus flat timing over all tile ports, ps

=======  ======  ===============  =================
Corner   Check   900 MHz, R18     1,000 MHz, R19
=======  ======  ===============  =================
SS       setup   -1.3 to +0.2     -1.7 to +0.0
SS       hold    -0.2 to +0.7     -0.1 to +1.2
FF       setup   -0.6 to +0.7     -0.6 to +0.6
FF       hold    -0.8 to +0.3     -0.5 to +0.3
=======  ======  ===============  =================


9 Open items and estimates
==========================

Both levels are signed off in both speed grades, with the ECO top of
release 1.2, and pass the release bars (R34). Table 15 lists what rests on an estimate or stays as
it is.

Table 15. Open items and estimates

===============================  ==========================================================================
Item                             State
===============================  ==========================================================================
SRAM model                       The SRAM is the kit's abstract model. Its timing has a typical view only,
                                 which every corner reads with twice the derate, so every SRAM path and the
                                 array's timing views are estimates. Its GDS cell is empty.
SRAM power                       3 mW for each SRAM, an estimate, in the power and IR drop figures.
IDCODE                           The manufacturer field is 0 and must be set at integration.
Hold buffers                     1,893 remain in the top at 900 MHz and 1,707 at 1,000 MHz (R34),
                                 set by the 30 ps port skew between clk and axi_clk, by the load port's
                                 minimum input delay of 0 against the derate spread of the tree, and by the
                                 10 ps repair margin on transfers with no logic between registers (R17).
Flat hold at 1,000 MHz           +9.8 ps at FF in flat timing, against +9.7 ps in the top's sign-off
                                 (R34), under the flow's 10 ps repair margin.
Antenna                          Not checked, because the kit has no antenna rules.
===============================  ==========================================================================
