===========================================
R06: top level routed with its scan chains
===========================================

The top was taken from synthesis to GDS with the routed tile's views
(``make final-top gds-top picture-top check-top``, scripts as committed in
88f2700). Tile insertion delays were read from the tile's views at both
corners (162.0 ps at SS, 96.9 ps at FF), and each tile clock pin was timed
early by that amount, so tile registers and top registers see the same
clock (Table 1). Hold repair at both corners added 4,178 buffers after the
tree and 1,304 after global routing, 2,052 of them on scan inputs and 133
on SRAM inputs.

.. table:: Table 1. Clock arrival, extracted, ps (from reports/clock_tree.rpt)

   ==========================  ================  ================
   Sinks                       SS mean (spread)  FF mean (spread)
   ==========================  ================  ================
   clk registers (5,625)       333.3 (34.1)      200.3 (23.7)
   tile pins plus insertion    332.6 (18.6)      202.4 (13.3)
   SRAM clock pins             351.8 (14.9)      210.1 (12.1)
   axi_clk registers (107)     340.9 (3.4)       198.3 (3.3)
   jtag_tck registers (49)     145.2 (0.7)       90.0 (0.7)
   ==========================  ================  ================

.. table:: Table 2. Top by stage (ps)

   ==================  =========  =======  =======  ===================
   Stage               Setup SS   Hold SS  Hold FF  Other
   ==================  =========  =======  =======  ===================
   Placed              +194.4     n/a      n/a      18,415 cells
   Clock tree          +151.9     +10.0    +10.0    4,178 hold buffers
   Global route        +142.2     +10.1    +10.1    overflow 0
   Final, extracted    +156.4     +25.9    +8.8     24,174 cells, 0 DRC
   ==================  =========  =======  =======  ===================

The die is 357.48 x 213.84 um: a 20.0 um west strip for the control block
and the ports, four 75.06 um tiles with three 10.04 um channels, and a
4.97 um east strip for the corridor, by two tile rows and a 61.44 um central
row. Sixteen scan chains of 2,394 and 2,395 flops (0.04% apart) were traced
against their definition and flushed in simulation on the final netlist.

The first whole sign-off run of this top failed on static IR drop (VDD
2.098% at SRAM 1 against the top's 1.8% share) with 1.6 um M8/M9 straps
every 10 um. Straps of 1.4 um every 5 um per net, three under each bump's
pad, brought VDD to 1.07% and VSS to 0.93%, and ``--only
grid,power,ir,routing,drc`` passed on the rebuilt layout. That run also
failed on levels, because it started before the tile's own run had passed,
on mutants with the earlier bench (24 of 30), and on equivalence of the 16
tile scan_in pins that the stitch rewires, which stand as tool rows in
``signoff/pending``.

Not checked in this run: flat timing across the tile boundary. About 5,500
hold buffers were not reduced.
