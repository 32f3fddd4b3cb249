====
Runs
====

Every run that decided something is listed in Table 1, newest last, with a
record of its own beside this file. Timing is at the SS corner (0.63 V,
100 C) with 5% derate and 30 ps setup uncertainty, and before the clock tree
it uses ideal clocks and placement parasitics. Hold before the clock tree is
listed for information only. Runs of the 1,000 MHz grade are timed at
1.000 ns. Where a row covers both levels, WNS is the worse of the two and
hold is the top's.

.. table:: Table 1. Runs

   ====  ==========  ===========  ========  ==========  ========  =========  ========  =====  ===========
   Run   Level       Commit       Stage     WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
   ====  ==========  ===========  ========  ==========  ========  =========  ========  =====  ===========
   R01   cgra_tile   uncommitted  placed    +31.9       0         -10        n/a       n/a    3,194
   R02   cgra_tile   921ea64      placed    +13.6       0         -8.0       n/a       n/a    3,406
   R03   cgra_array  uncommitted  placed    +185.3      0         -14.6      n/a       n/a    see record
   R04   cgra_tile   d969ad1      signoff   +54.1       0         +10.9      0         0      3,527
   R05   cgra_tile   06acba1      PASS      +54.1       0         +10.9      0         0      3,527
   R06   cgra_array  88f2700      routed    +156.4      0         +8.8       0         0      see record
   R07   both        88f2700      netlists  n/a         n/a       n/a        n/a       n/a    n/a
   R08   both, flat  88f2700      routed    +46.6       0         +7.2       0         0      n/a
   R09   cgra_array  88f2700      signoff   +161.8      0         +9.0       0         0      3,680
   R10   both        898ae96      hand-off  n/a         n/a       n/a        n/a       n/a    n/a
   R11   both        6769c82      checks    n/a         n/a       n/a        n/a       n/a    n/a
   R12   cgra_array  f2a9ca7      routed    +153.5      0         +9.2       0         0      3,350
   R13   both        59cff04      PASS      +54.1       0         +8.6       0         0      see record
   R14   both        fb1e793      release   +54.1       0         +8.6       0         0      see record
   R15   both        0cd3998      checks    n/a         n/a       n/a        n/a       n/a    n/a
   R16   tile, 1000  0cd3998      placed    +20.1       0         n/a        n/a       n/a    see record
   R17   top, 1000   6a4166e      clock     see record  n/a       n/a        n/a       n/a    n/a
   R18   both, 900   ff45c52      PASS      +54.1       0         +8.7       0         0      see record
   R19   both, 1000  ff45c52      PASS      +34.5       0         +7.0       0         0      see record
   R20   all four    6fb909d      release   +34.5       0         +7.0       0         0      see record
   R21   flat, 1000  7631681      checks    +24.4       0         +7.3       n/a       n/a    n/a
   R22   ECO, both   d11bc68      routed    +39.8       0         +8.2       0         0      see record
   R23   all six     852476a      PASS      +34.5       0         +5.6       0         0      see record
   R24   all six     8a324a2      release   +34.5       0         +5.6       0         0      see record
   R25   all six     9895919      power     +34.5       0         +5.6       0         0      see record
   R26   tile, 900   e24aadf      signoff   +41.9       0         +10.3      0         0      3,362
   R27   tile, both  965898a      PASS      +38.1       0         +10.0      0         0      see record
   R28   top, 900    6c05630      timing    +126.4      0         +7.5       0         0      see record
   R29   all six     3934315      release   +38.1       0         +7.5       0         0      see record
   R30   top, both   73d58dd      clock     +27.7       0         +10.0      n/a       n/a    see record
   R31   all six     fade531      whole     +36.8       0         +9.6       0         0      see record
   R32   all six     ba0c85c      whole     +36.8       0         +6.3       0         0      see record
   R33   all six     4a2dc64      release   +36.8       0         +6.3       0         0      see record
   R34   all six     749b454      release   +27.7       0         +8.5       0         0      see record
   ====  ==========  ===========  ========  ==========  ========  =========  ========  =====  ===========
