==========================================
R01: first placement of the full-size tile
==========================================

The first synthesis of the whole cgra_tile, at CONTEXT_DEPTH = 8, gave 18,402
instances, and a second one a few minutes later 18,287 (3,339 registers, two
clock gates, 2,547.5 um2). The RTL of the FMA, the adder and the merge unit
was still being edited, so this run stands for no commit. The floorplan
sized a 67.5 um square core (250 rows) at 61.74%, and placement with the scan
swap and two stitched chains (1,669 and 1,670 flops) reached 63.6%.

.. table:: Table 1. Worst setup endpoints after detailed placement

   ========================================  ==========
   Endpoint                                  Slack (ps)
   ========================================  ==========
   nbr_out_data[13]                          31.9
   nbr_out_valid                             33.2
   u_pe0.u_fma.stage2_product[46]            51.6
   ========================================  ==========

The east-edge outputs are bound by their 250 ps budget into 25 fF: the scan
flop's clock-to-QN takes about 90 ps and the port buffer about 85 ps. The
FMA's product sum (stage 2) is the worst internal path. Nothing in the RTL
needed to change for the placed target (WNS no worse than -56 ps).

Decision: the instance count at depth 8 lies well below the planned 25,000,
so the sizing parameter was raised (R02).
