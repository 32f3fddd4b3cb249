==============================================
R04: tile routed to GDS and its first sign-off
==============================================

The tile of R02 was taken through the clock tree, routing, the ECO stage and
fill with ``make final-tile gds-tile views-tile-final`` and then through a
whole ``signoff run signoff/cgra_tile.toml`` (layout scripts as committed in
d969ad1). Hold repair at both corners with a 10 ps margin added 874 buffers
after the tree, 177 after global routing and 269 in the ECO stage. Global
routing ended with no overflow and detailed routing with no violation.

.. table:: Table 1. Tile by stage (ps, SS unless marked)

   ==================  =========  ==========  ==========  ===========
   Stage               Setup WNS  Hold SS     Hold FF     Cells
   ==================  =========  ==========  ==========  ===========
   Placed (R02)        +13.6      n/a         n/a         21,851
   Clock tree          +40.6      +10.0       +10.0       22,992
   Routed, extracted   +44.8      +22.9       +6.7        n/a
   After ECO           +44.8      +32.4       +11.9       23,438
   Sign-off            +54.1      +31.3       +10.9       23,438
   ==================  =========  ==========  ==========  ===========

The sign-off run passed 25 checks: bench, gatesim, coverage (99.5% of lines,
96.8% of branches), mutants (90%), equivalence, crossings, placement, grid,
routing, power (8.11 mW on the workload), static IR drop (0.29% against the
tile's 0.5% share), DRC, LVS, every mode at both corners, clocks (mean
arrival 168 ps at SS and 98 ps at FF, skew 9.3 ps) and electrical. It failed
in two places:

::

   FAIL  structure    the lockup latches scan_lockup_0 and scan_lockup_1;
                      unread inputs issue_mode[1] and test_mode
   ERROR record       runs/signoff.csv has no cgra_tile row

Both structure items are part of the design: each chain ends in a lockup
latch, and the tile reads neither port (its terms carry their own partial
index, and its reset arrives registered). They are now listed with reasons
in ``signoff/cgra_tile.toml``, and a ``--only structure`` run passes 7 of 7.
The record is written by the next whole run with ``--record``.

An earlier layout of the same tile, with SLVT free from the start of setup
repair, reached +63.6 ps at 4.0% SLVT. Setup repair now tries LVT first,
which met timing at 0% SLVT.
