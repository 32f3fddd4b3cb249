=======================================
R02: tile at CONTEXT_DEPTH = 16, placed
=======================================

Trial synthesis of cgra_tile gave 18,098 instances at CONTEXT_DEPTH = 8 and
20,598 at 16 (LVT, SS, 1.111 ns). The plan accepts 4 to 16 entries, so 16 is
the depth that comes nearest the planned 25,000 instances, and it was set in
the package. This run made the tile's figures from commit 921ea64 with
``make place-tile picture-tile`` in a clean checkout (30 s in all).

.. table:: Table 1. Tile at the two depths

   =========================  ==============  ==============
   Figure                     R01 (depth 8)   R02 (depth 16)
   =========================  ==============  ==============
   Synthesized instances      18,287          20,670
   Registers                  3,339           4,075
   Core side (um)             67.5            72.9
   Rows                       250             270
   Utilization, floorplan     61.74%          62.04%
   Utilization, placed        63.6%           64.1%
   WNS at placement (ps)      +31.9           +13.6
   SLVT share                 0%              0%
   =========================  ==============  ==============

The worst endpoints are again the east-edge outputs (nbr_out_data[19] at
+13.6 ps), then the FMA's stage 1 and the merge adder's stage 2 at +42 to
+45 ps. Hold misses of up to 8 ps at the chain input registers come from the
-30 ps minimum delays on the link inputs and are left to hold repair after the
clock tree. Scan chains: 2, balanced to one flop.
