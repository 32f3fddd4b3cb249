======================================================
R12: top rebuilt with tile-first chains and hold fixes
======================================================

The top was rebuilt from synthesis to GDS (``make final-top gds-top
check-top``, commit f2a9ca7) after three changes: each top chain now starts
with its tile's chain, wired from the port as in the RTL; the chains are
reordered after the clock tree; and each SRAM is clocked ahead of the
registers that drive it. The routed top of R06 carried 5,490 hold buffers,
23% of its 24,174 placed instances. This one carries 1,752 in 20,223.

Every repair stage now writes the endpoints below the 10 ps hold margin and
the hold buffers, by the class of the endpoint that they lead to
(``reports/clock_hold_*.rpt`` and ``reports/route_hold_repaired.rpt``, from
``flow/lib/hold_classes.tcl``). Hold repair aims at the 8 ps uncertainty plus
that margin, so a class needs padding wherever its slack before repair is
under 10 ps.

Causes
======

Scan inputs. A scan flop's QN reaches the next flop's SI directly, and at
the fast corner clock-to-QN less the SI hold time leaves about 16 ps. Any
pair whose capture clock arrived more than about 6 ps after its launch clock
needed a buffer, and the stitch, which orders flops by place, crossed clock
leaves and gated branches freely: 1,514 scan inputs were under the margin
after the tree. The chains are now reordered after the tree
(``flow/lib/scan_reorder.tcl``), within each run of flops of one clock,
leaf by leaf in falling order of clock arrival, so that no flop captures
later than the one that launches its bit. Leaves within 3 ps keep their
placement order. The chain sets, their balance and the lockup latches are
unchanged. 66 scan inputs remained under the margin.

SRAM inputs. The SRAM's own hold time is 50 ps at every corner, and its
address and data registers sit behind a clock gate, so an SRAM clocked with
the registers around it needed two or three buffers on each of its 73
inputs (about 1,300 at the tree in a build with only the reorder). Each
SRAM's clock buffer now moves up the tree until the SRAM is clocked at least
30 ps before its registers at the fast corner (2 or 3 levels, 154 to 180 ps
against 206 to 213 ps). The SRAM read paths gain the same time, and the
write paths are short. No SRAM input needs a hold buffer now.

What remains is set by the constraints. The AXI slave's crossings between
clk and axi_clk carry 38 ps of hold uncertainty, which includes the 30 ps
of port skew that the processor may put between the two clocks (497
buffers). The load port's inputs have a minimum input delay of 0 at the
mean clock arrival and are captured behind the slot gates, 10 to 25 ps after
it (614 buffers). The 10 ps margin was kept, since the top's hold at FF fell
by 1.3 ps from global route to extraction in R06.

.. table:: Table 1. Hold buffers of the routed top by class

   ==========================  =========  ============
   Class                       R06        R12
   ==========================  =========  ============
   scan SI                     2,052      139
   SRAM input                  133 [1]_   0
   AXI slave, across clocks    n/a        497
   load port inputs            n/a        614
   spine, banks, others        n/a        502
   total                       5,490      1,752
   ==========================  =========  ============

.. [1] As R06 counted them, at the pins themselves. Buffers further up
   through the SRAM wrapper's multiplexers were not counted then.

.. table:: Table 2. Endpoints under the 10 ps margin before repair, FF

   =============  =============  ===============
   Class          As stitched    After reorder
   =============  =============  ===============
   scan SI        1,514          66
   AXI slave      145            143
   load port      381            381
   spine, banks   107            105
   total          2,147          695
   =============  =============  ===============

.. table:: Table 3. Top level by run

   ==================  ===========  ===========
   Figure              R06          R12
   ==================  ===========  ===========
   Setup, SS, final    +156.4 ps    +153.5 ps
   Hold, FF, final     +8.8 ps      +9.2 ps
   Placed instances    24,174       20,223
   Hold buffers        5,490        1,752
   SLVT cells          0            125 (0.6%)
   Top scan flops      5,719        5,717
   ==================  ===========  ===========

The 125 SLVT cells come from setup repair at global route, which may use
them. The chains are 2,394 and 2,395 flops long (0.04% apart), traced
against their definition with no fault, and the scan shift bench passed 80
of 80 checks on the final netlist. One of its checks changed meaning with
the new order: scan_out is now a flop's output and changes at the rising
edge, so the hold of scan_out through that edge is checked only on chains
that end in a lockup latch (the tile's), and the top's chains must change
there instead.

With the tile's scan_in pins wired as in the RTL and the two constant
window-address bits dropped (commit f2a9ca7), ``signoff run
signoff/cgra_array.toml --only equiv,rtl,bench`` passed equiv 6 of 6, rtl
6 of 6 as full proofs and bench 15 of 15 on this top.

Not checked in this run: the sign-off's timing of the rebuilt top and flat
timing, which later runs give.
