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
GDS                 yes         yes         the array's GDS includes the tile and SRAM layouts
LEF                 yes         yes         abstract with pins and blockages
Liberty             yes         yes         SS and FF timing models
Netlist             yes         yes         final routed netlist, scan stitched
SPEF                yes         yes         parasitics at SS and FF
SDC                 yes         yes         one file per mode
Scan definitions    yes         yes         cells of each chain in shift order
==================  ==========  ==========  ===========================================

Figures in the Liberty views rest on the SRAM's abstract model and are
estimates.


2 Placement
===========

The array may be placed as delivered or flipped about the x axis, which keeps
its ports on the west edge. Its M8 and M9 straps are built for VDD and VSS bumps
that alternate on the pitch given in the specification, so the processor's bump
pattern must land on them.

Inside the array, the tile is placed in two rows. The lower row is flipped about
the x axis (FS) and the upper row is mirrored (FN), so that each tile's south
edge faces the central row of SRAMs. The tile has an even number of rows, so a
flipped copy keeps its rails in line with the grid.


3 Clocks
========

clk and axi_clk come from the processor, with axi_clk divided from clk by 2 so
that its rising edges coincide with every other rising edge of clk. The AXI
ports must be launched and captured by axi_clk at the processor side. The skew
between the clk and axi_clk ports must stay within 30 ps in either direction at
every corner, because the crossings between the two clocks are timed paths. The
array's constraints add this skew as uncertainty between the clocks, and the
array builds its axi_clk tree to the latency of clk at its control block.

jtag_tck is asynchronous to both and needs no relation to them. The insertion
delay of each clock inside the array is given in its Liberty view.


4 Resets and tie-offs
=====================

rst_n and axi_rst_n may be asserted and released at any time, because each is
synchronized inside its own domain. Both resets are synchronous inside, so their
clocks must run while they are asserted, and each must stay low for at least 3
cycles of its clock. jtag_trst_n resets the TAP asynchronously and needs no
clock. The three resets may be released in any order.

Table 2 gives the connections for ports that a chip does not use.

Table 2. Tie-offs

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


5 TAP and MBIST access
======================

The TAP has its own 4-bit instruction register and IDCODE, so in a chip with
four arrays each array's TAP is chained or selected like any other 1149.1
device. The manufacturer field of the IDCODE must be set at integration. An
MBIST run takes these steps:

1. Reset the TAP (TMS high for five cycles, or jtag_trst_n).
2. Load MBIST_CONTROL and shift in 1. Update-DR raises the request.
3. Wait for the run. It starts when the array is idle and then lasts about 143
   jtag_tck cycles at 20 ns (specification, section 10.2).
4. Load MBIST_STATUS and shift out 10 bits until done is 1 and busy is 0. The
   fail bits then name each SRAM with a mismatch. done keeps its value from the
   previous run until the new run starts, so the status is trusted only after
   busy has been read as 1 or the run time has passed.
5. Load MBIST_CONTROL and shift in 0, which arms the next run.

A run overwrites every bank. Software can see this in STATUS and IRQ_STATUS,
and must reload the banks before the next job. A run that is requested while
jobs are queued waits until the queue has drained, and a falling request or a
TAP reset aborts it.


6 Scan
======

The array has 16 scan chains on scan_in[15:0] and scan_out[15:0]. Chain 2t+i
passes through a share of the top's flops and then through chain i of tile t,
and every chain ends at the array's port. Lockup latches sit at each tile's
scan input, at the end of each tile chain, and where a chain enters or leaves
axi_clk flops, so the chains shift correctly with both clocks driven from their
ports. During shift and capture, test_mode is 1, clk and axi_clk are driven at
the shift period from their ports, and scan_en selects shift (1) or capture (0).
The TAP is not scanned, so jtag_trst_n should be held low during scan tests to
keep it and the MBIST request at reset.

The scan definitions list the cells of each chain in shift order, with the
lockup latches, and are handed off with the final netlist. The chain lengths
are recorded in runs/.


7 Checks of the hand-off views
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
flat timing. Table 3 gives the three worst ports for each check at SS and FF
(run R10). Over all 2,599 timed ports the view was between 6.6 ps more
pessimistic and 1.1 ps more optimistic than flat timing.

Table 3. Tile view against flat timing on the worst ports, ps

=======  ======  =====================================  =======  =======  ==========
Corner   Check   Port                                   Flat     View     View-flat
=======  ======  =====================================  =======  =======  ==========
SS       setup   g_tile[1].u_tile/scan_in[0]            297.6    297.7    +0.0
SS       setup   g_tile[7].u_tile/scan_in[0]            300.0    300.0    +0.0
SS       setup   g_tile[2].u_tile/scan_in[0]            307.6    307.6    +0.0
SS       hold    g_tile[7].u_tile/chain_out_last        57.5     57.7     +0.2
SS       hold    g_tile[7].u_tile/chain_out_data[24]    77.1     77.1     +0.0
SS       hold    g_tile[6].u_tile/cfg_rdata[0]          79.2     79.2     -0.0
FF       setup   g_tile[7].u_tile/scan_in[0]            405.2    405.2    +0.0
FF       setup   g_tile[1].u_tile/scan_in[0]            406.1    406.1    -0.0
FF       setup   g_tile[6].u_tile/scan_in[1]            410.0    410.0    -0.0
FF       hold    g_tile[7].u_tile/chain_out_last        29.5     29.9     +0.3
FF       hold    g_tile[4].u_tile/bank_data[58]         33.7     33.7     -0.0
FF       hold    g_tile[4].u_tile/bank_data[22]         34.5     34.5     -0.0
=======  ======  =====================================  =======  =======  ==========
