.. ============================================================================
.. interface.rst : ports, registers and transfer formats of the array
.. ============================================================================

========================
cgra_array interface
========================

The array is driven by four interfaces, all in the clk domain except the AXI4-Lite
control port and the TAP. The 128-bit load port fills the SRAM banks and streams
broadcast operands, the 64-bit result port returns the sums, the AXI4-Lite port
holds the registers and the job queue, and the TAP starts memory BIST. From
release 1.2 the AXI4-Lite port can also start memory BIST and read its result.
Every port of ``cgra_array`` is on the west edge of the die. Numbers in this
document use the flag order and number format of the specification.


1 Ports of cgra_array
=====================

Table 1 lists the ports. The budget is the delay taken outside the array, as an
input delay or an output delay against the port's clock, with a BUFx2 driver and
a 10 fF load. A port on axi_clk is timed against axi_clk at the boundary.

Table 1. cgra_array ports

===============  ====  =====  ==========  ==========  ===============================================
Port             Dir   Width  Clock       Budget      Notes
===============  ====  =====  ==========  ==========  ===============================================
clk              in    1                              core clock
rst_n            in    1      async                   active low, synchronized in clk (2 flops)
load_valid       in    1      clk         500 ps
load_data        in    128    clk         500 ps
load_ready       out   1      clk         500 ps
result_valid     out   1      clk         450 ps
result_data      out   64     clk         450 ps      0 whenever result_valid is 0
result_ready     in    1      clk         450 ps
axi_clk          in    1                              clk divided by 2
axi_rst_n        in    1      async                   active low, synchronized in axi_clk (2 flops)
axi_awaddr       in    12     axi_clk     1,000 ps
axi_awprot       in    3      axi_clk     1,000 ps    ignored
axi_awvalid      in    1      axi_clk     1,000 ps
axi_awready      out   1      axi_clk     1,000 ps
axi_wdata        in    32     axi_clk     1,000 ps
axi_wstrb        in    4      axi_clk     1,000 ps
axi_wvalid       in    1      axi_clk     1,000 ps
axi_wready       out   1      axi_clk     1,000 ps
axi_bresp        out   2      axi_clk     1,000 ps
axi_bvalid       out   1      axi_clk     1,000 ps
axi_bready       in    1      axi_clk     1,000 ps
axi_araddr       in    12     axi_clk     1,000 ps
axi_arprot       in    3      axi_clk     1,000 ps    ignored
axi_arvalid      in    1      axi_clk     1,000 ps
axi_arready      out   1      axi_clk     1,000 ps
axi_rdata        out   32     axi_clk     1,000 ps
axi_rresp        out   2      axi_clk     1,000 ps
axi_rvalid       out   1      axi_clk     1,000 ps
axi_rready       in    1      axi_clk     1,000 ps
irq              out   1      axi_clk     1,000 ps    level, registered
jtag_tck         in    1                              asynchronous to clk
jtag_trst_n      in    1      async                   active low, resets the TAP asynchronously
jtag_tms         in    1      jtag_tck    8 ns
jtag_tdi         in    1      jtag_tck    8 ns
jtag_tdo         out   1      jtag_tck    8 ns        changes on the falling edge of jtag_tck
test_mode        in    1      static                  held by case analysis in each mode
scan_en          in    1      clk         4 ns        shift mode
scan_in          in    16     clk         4 ns        shift mode
scan_out         out   16     clk         4 ns        shift mode
===============  ====  =====  ==========  ==========  ===============================================

A transfer on the load and result ports takes place at a rising edge of clk
where valid and ready are both 1. result_valid, once asserted, stays asserted
with result_data unchanged until the beat is taken, except across a core reset.
The array accepts a load beat at any edge where both are 1 and makes no other
assumption about load_valid.


2 Register map
==============

The AXI4-Lite port holds 32-bit registers at byte addresses, with addr[1:0]
ignored. Table 2 lists them. Every register lives in the clk domain and takes the
reset value given here on a core reset.

Table 2. Registers

=============  =============  ======  ============  ==========================================================
Address        Name           Access  Reset         Function
=============  =============  ======  ============  ==========================================================
0x000          ID             RO      0x43475241    identifies the array
0x004          STATUS         RO      0x00000000    queue, activity and reset state
0x008          IRQ_STATUS     RW1C    0x00000000    interrupt events
0x00C          IRQ_ENABLE     RW      0x00000000    interrupt enables
0x010          FLAGS          RW1C    0x00000000    sticky flags of the result words
0x014          TILE_FLAGS     RO      0x00000000    each tile's sticky flags
0x020          DESC0          RW      0x00000000    descriptor word 0 (staging)
0x024          DESC1          RW      0x00000000    descriptor word 1
0x028          DESC2          RW      0x00000000    descriptor word 2
0x02C          PUSH           WO      reads 0       any write queues {DESC2, DESC1, DESC0}
0x040          PERF_TERMS     RO      0x00000000    terms issued
0x044          PERF_JOBS      RO      0x00000000    jobs completed
0x048          PERF_BUSY      RO      0x00000000    clk cycles with STATUS.busy set
0x04C          PERF_STALL     RO      0x00000000    clk cycles of stalls inside a job
0x050          PERF_CLEAR     WO      reads 0       any write clears the four counters
0x060          MBIST_CONTROL  RW      0x00000000    the CPU's MBIST request
0x064          MBIST_RESULT   RO      0x00000000    MBIST status and the state of both requests
0x800-0xFFF    TILE window    RO      contexts      context words of every tile, read over the cfg bus
=============  =============  ======  ============  ==========================================================

MBIST_CONTROL, MBIST_RESULT and bit 3 of IRQ_STATUS and IRQ_ENABLE belong to
release 1.2. Release 1.1 lacks them. There, 0x060 and 0x064 are unmapped and
answer SLVERR, and bit 3 of both interrupt registers reads 0 and ignores
writes.

Table 3 gives the fields. Bits not listed read 0 and ignore writes.

Table 3. Register fields

==============  =======  ============  ======================================================================
Register        Bits     Field         Meaning
==============  =======  ============  ======================================================================
STATUS          [2:0]    entries       queue entries including the running one, 0 to 4
STATUS          [3]      busy          an entry running or queued, a result beat of a started job not yet accepted, wherever its sum is, or a term, bank beat or tile write in the last 15 cycles
STATUS          [4]      mbist         MBIST running (the busy bit of MBIST_STATUS)
STATUS          [5]      reset         the core or any tile is in reset
STATUS          [6]      overwritten   banks overwritten by MBIST, the same bit as IRQ_STATUS[2]
DESC0 to DESC2  [31:0]   word          read back as written
IRQ_STATUS      [0]      DONE          a job's last result beat was accepted on the result port
IRQ_STATUS      [1]      ERROR         a PUSH was rejected
IRQ_STATUS      [2]      BIST          an MBIST run started, from either request, so the banks are overwritten
IRQ_STATUS      [3]      BIST_DONE     an MBIST run completed, from either request (an aborted run does not set it)
IRQ_ENABLE      [3:0]    enable        irq = OR of (IRQ_STATUS and IRQ_ENABLE), registered in axi_clk
FLAGS           [2:0]    flags         sticky OR of the flags of every result word that left tile 7
TILE_FLAGS      [23:0]   tile t        bits [3t+2:3t] = status_flags of tile t
PERF_TERMS      [31:0]   count         one per term issued to the array
PERF_JOBS       [31:0]   count         one per DONE event
PERF_BUSY       [31:0]   count         one per clk cycle with STATUS.busy = 1
PERF_STALL      [31:0]   count         one per clk cycle in which a job has issued its first term but not its last, and issues no term
MBIST_CONTROL   [0]      RUN           write 1 to request one run, write 0 to cancel the request or abort the run that it started, reads 1 from the write of 1 until that run completes, aborts or is cancelled
MBIST_RESULT    [0]      DONE          the last run completed, as done of MBIST_STATUS
MBIST_RESULT    [1]      BUSY          a run is in progress, as busy of MBIST_STATUS
MBIST_RESULT    [9:2]    FAIL          bit 2+t: a read of SRAM t mismatched in the last completed run
MBIST_RESULT    [10]     PENDING       the CPU's request waits for an idle array
MBIST_RESULT    [11]     TAP_REQUEST   the TAP's request level after its synchronizer, which a core reset does not clear
==============  =======  ============  ======================================================================

An entry counts in STATUS[2:0] until it retires: a job at the issue of its last
term, a bank load when its last beat is written, and a tile write when it is
sent to the tiles. A job that waits for credits therefore still counts, and a
PUSH is rejected while the count is 4. The counters are 32 bits wide and wrap.
Each event reaches its counter one cycle after it occurs, and TILE_FLAGS is
registered once, so it trails the tiles' flags by a cycle.

Write strobes apply per byte to the RW and RW1C registers. PUSH and PERF_CLEAR
act on any write, whatever the strobes. A write to MBIST_CONTROL with
axi_wstrb[0] at 0 therefore neither requests nor cancels a run.

A TILE window address selects tile t = addr[10:8] and the tile cfg word address
addr[7:2] (0x00 to 0x3F, the context words). A context index at or above
CONTEXT_DEPTH reads 0. The register block answers every other access one clk
cycle after it arrives. A window read goes out over the cfg bus when no tile
write is using it, so it can wait up to about 12 cycles behind queued tile
writes.

One write and one read are handled at a time. AW and W may arrive in either
order, and B follows both. Table 4 gives the responses.

Table 4. AXI responses

=========================================================  ==========  ===========================================
Access                                                     Response    Effect
=========================================================  ==========  ===========================================
any access not listed below                                OKAY (0)    as the register map
read of an unmapped address                                SLVERR (2)  data 0
write to an unmapped address                               SLVERR      ignored
write to a RO register or to the TILE window               SLVERR      ignored
read of PUSH or PERF_CLEAR                                 OKAY        data 0
PUSH with the queue full                                   SLVERR      nothing queued, IRQ_STATUS.ERROR set
PUSH with an invalid descriptor                            SLVERR      nothing queued, IRQ_STATUS.ERROR set
access accepted and then cut off by a core reset           SLVERR      see section 8.4
=========================================================  ==========  ===========================================


3 Descriptors
=============

An entry is written into DESC0 to DESC2 and queued by a write to PUSH. DESC0 to
DESC2 keep their values after a push. DESC0[1:0] gives the kind: 0 job, 1 bank
load, 2 tile write, 3 invalid. Bits not listed are ignored.

3.1 Job
-------

Table 5 gives the fields of a job.

Table 5. Job descriptor

============  =======================  ==================================================================
Bits          Field                    Values
============  =======================  ==================================================================
DESC0[1:0]    kind                     0
DESC0[4:2]    broadcast source         0 none (+0), 1 load stream, 2 bank lane 0, 3 bank lane 1, 4 bank alternating lanes, 5 to 7 invalid
DESC0[7:5]    broadcast bank b         0 to 7, for sources 2 to 4
DESC0[8]      merge mode               0 reduce, 1 collect
DESC0[9]      repeat                   1: each address is read for two successive terms
DESC0[13:10]  context index            below CONTEXT_DEPTH, else invalid
DESC0[24:16]  n                        terms, 1 to 256, else invalid
DESC1[7:0]    start                    first address
DESC1[15:8]   stride                   address step
============  =======================  ==================================================================

Term k reads address (start + stride x a) mod 256 in all eight banks at once,
with a = k, or a = k div 2 when repeat is set. Tile t gets bank t's 64-bit word
as bank_data, with lane 0 in bits [31:0] and lane 1 in bits [63:32]. The
broadcast of term k is taken from bank b's word of the same read, as Table 6
shows.

Table 6. Broadcast of term k

======  ==================================================================
Source  Value
======  ==================================================================
0       +0
1       lane (k mod 4) of the job's stream beat k div 4
2       lane 0 of bank b
3       lane 1 of bank b
4       lane 0 of bank b for even k, lane 1 for odd k
======  ==================================================================

3.2 Bank load
-------------

Table 7 gives the fields of a bank load, which fills banks 2p and 2p+1.

Table 7. Bank load descriptor

============  =======================  ==============================================
Bits          Field                    Values
============  =======================  ==============================================
DESC0[1:0]    kind                     1
DESC0[3:2]    bank pair p              0 to 3
DESC0[24:16]  beats                    1 to 256, else invalid
DESC1[7:0]    start                    first address
DESC1[15:8]   stride                   address step
============  =======================  ==============================================

Beat i writes address (start + stride x i) mod 256.

3.3 Tile write
--------------

Table 8 gives the fields of a tile write, which writes one tile cfg word in every
selected tile. It sets contexts and clears tile flags (cfg address 0x40).

Table 8. Tile write descriptor

============  =======================  ==============================================
Bits          Field                    Values
============  =======================  ==============================================
DESC0[1:0]    kind                     2
DESC1[7:0]    tile mask                bit t selects tile t, 0 is invalid
DESC1[15:8]   cfg address              tile cfg word address (section 7.2)
DESC2[31:0]   data                     the word written
============  =======================  ==============================================


4 Load port
===========

The load port carries two kinds of beat, and which one it takes follows the
queue. Table 9 gives their formats.

Table 9. Load beats

=======  ==============  ==========================================================
Beat     Bits            Content
=======  ==============  ==========================================================
bank     [63:0]          word for bank 2p
bank     [127:64]        word for bank 2p+1
stream   [32j+31:32j]    broadcast of term 4m+j of the job, for beat m and lane j
=======  ==============  ==========================================================

load_ready is 1 only when the running entry is a bank load that is accepting
beats, or when the running entry is a stream job with beats still due and the
stream buffer has room. It falls at the edge that takes an entry's last beat,
and it is 0 while the core or any tile is in reset and while MBIST runs. A
stream job of n terms takes exactly ceil(n/4) beats, and the unused lanes of its
last beat are dropped. Stream beats are accepted as soon as the stream job is
the running entry and no MBIST run is active, before its first term and while
it still waits for credits or for the spacing rule, into a buffer of 2 beats. The job's first term issues
only when its first beat is in that buffer.


5 Result port
=============

Result beats leave in job order. Table 10 gives their formats.

Table 10. Result beats

=======  =====  ==========  ==========================================================
Mode     Beats  Bits        Content
=======  =====  ==========  ==========================================================
reduce   1      [31:0]      sum
reduce          [34:32]     flags of the sum
reduce          [63:35]     0
collect  8      [31:0]      PE0 sum of tile j, in beat j
collect         [63:32]     PE1 sum of tile j, in beat j
=======  =====  ==========  ==========================================================

The flags of collect-mode words reach only the FLAGS register.


6 TAP and MBIST
===============

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
4'b0001, and after Test-Logic-Reset the instruction is IDCODE. Data registers
shift LSB first out of jtag_tdo. Update-IR and Update-DR act at the falling edge
of jtag_tck in the Update state, and Test-Logic-Reset sets the instruction and
the request level by the falling edge in that state. jtag_tdo changes on the falling edge and is
driven 0 outside Shift-IR and Shift-DR and while jtag_trst_n is low. Table 11
lists the instructions.

Table 11. TAP instructions

=======  ==============  ========  =================================================================
Code     Instruction     DR bits   Data register
=======  ==============  ========  =================================================================
0001     IDCODE          32        0x0C6A0001
1000     MBIST_CONTROL   1         Capture-DR loads the current request, Update-DR sets the request level
1001     MBIST_STATUS    10        read only, see Table 12
1111     BYPASS          1         captures 0
others   BYPASS          1         captures 0
=======  ==============  ========  =================================================================

The IDCODE holds version 0 in bits [31:28], part number 0xC6A0 in bits [27:12],
manufacturer 0 in bits [11:1] and 1 in bit 0. The manufacturer field is set at
chip integration. The request level keeps its value while other instructions
run, and Test-Logic-Reset (by TMS or jtag_trst_n) sets it to 0. The instruction
MBIST_CONTROL sets the TAP's request and is not the register of the same name
at 0x060.

6.2 MBIST status
----------------

Table 12 gives MBIST_STATUS. MBIST_RESULT holds the same done, busy and fail
bits, read directly in the clk domain.

Table 12. MBIST_STATUS

=======  ======  ==================================================================
Bits     Field   Meaning
=======  ======  ==================================================================
[0]      done    the last run completed
[1]      busy    a run is in progress
[9:2]    fail    bit 2+t: a read of SRAM t mismatched in the last completed run
=======  ======  ==================================================================

The status is held stable in the clk domain. A run starts with busy = 1,
done = 0 and fail = 0, and ends with busy = 0 and done = 1, whichever request
started it. An aborted run leaves busy, done and fail at 0. done and fail stay
until the next start or a core reset, and they change at the same clk edge, so
a read of MBIST_RESULT never mixes two runs. The TAP reads busy and done
through two-flop synchronizers and captures fail as 0 unless the synchronized
done is 1. For up to two jtag_tck cycles after a new start, MBIST_STATUS can
therefore read done = 1 with the fail bits already cleared.

A completed run leaves every bank word at 0, and an aborted run leaves the
banks undefined.

6.3 MBIST requests
------------------

A run is requested through the TAP or, from release 1.2, by a write to
MBIST_CONTROL. The MBIST controller takes the two requests separately, records
which one started the active run, and lets only that request abort it. A run
starts only when the array is idle and no run is active. The array is idle when
STATUS.busy would be 0 if the result beats that wait in the result buffer were
not counted, so those beats do not hold a run back. Table 13 gives the rules of
each request.

Table 13. MBIST requests

=======  ==============================================  ===========================================
Request  Starts a run when                               Aborts its own run when
=======  ==============================================  ===========================================
TAP      the level after the synchronizer is 1 and has   the level falls, also by Test-Logic-Reset
         been seen at 0 since the last core reset or
         the last start of a run from either request
CPU      PENDING is set                                  a write of 0 reaches MBIST_CONTROL
=======  ==============================================  ===========================================

A write of 1 to MBIST_CONTROL sets PENDING, unless the CPU's request is already
pending or its run is active, in which case the write changes nothing. PENDING
clears at the edge at which its run starts. A write of 0 clears PENDING, and it
wins over a start at the same edge, so no run starts. MBIST_CONTROL reads 1
while PENDING is set or the CPU's run is active, and returns to 0 when that run
completes, so the next write of 1 starts a new run without a write of 0 between.

While the run of one request is active, the other request neither starts a
second run nor aborts it. The CPU's request stays pending and starts its run
once the active run has ended and the array is idle. The TAP's request starts a
run afterwards only if its level is still 1 and armed. When both requests are
ready at the same edge on an idle array, one run starts and is recorded as the
CPU's. That start also uses up the TAP's arming, so no second run follows while
the TAP level stays at 1.

For either request, IRQ_STATUS.BIST is set one cycle after every start, and
IRQ_STATUS.BIST_DONE one cycle after DONE of every completed run. An aborted
run sets neither DONE nor BIST_DONE. Section 8.3 gives the outcome where a request meets the other
request, a reset or traffic.

6.4 Start and done
------------------

The delays of a run requested by the CPU are counted from edge E, the clk edge
at which the register block takes the write of 1 to MBIST_CONTROL. The AXI4-Lite
crossing comes before E, and so does any read that the register block takes
ahead of the write, which for a TILE window read includes its round trip on the
cfg bus. Only the delays from E are therefore fixed. Table 14 gives them for a
write on an idle array with no run active.

Table 14. Run requested by the CPU on an idle array

========  ==========================================================================
Edge      Event
========  ==========================================================================
E         the register block takes the write, and PENDING is set
E+1       the run starts, PENDING clears, and BUSY and STATUS.mbist read 1
E+2       IRQ_STATUS.BIST is set
E+2564    DONE is set, BUSY clears and FAIL holds the result, 2,563 cycles after the start
E+2565    IRQ_STATUS.BIST_DONE is set
========  ==========================================================================

When the array is busy or another run is active, PENDING stays set after E.
The run then starts at a later edge S, DONE is set at S+2563 and BIST_DONE at
S+2564.


7 Ports of cgra_tile
====================

7.1 Ports
---------

Table 15 lists the tile ports by edge. Every output comes from a register, and
every input is registered at the tile edge except those noted in the table.
The budget is the input or output delay in the tile's constraints for each
speed grade, derived in sections 8.2 and 8.3 of the specification. Link ports also have a minimum delay
of -30 ps, and every other port a minimum of 0. Link outputs drive 25 fF and
the other outputs 10 fF.

Table 15. cgra_tile ports

===============  ===  =====  =====  ======  =======  =========  ==============================================
Port             Dir  Width  Edge   Clock   900 MHz  1,000 MHz  Notes
===============  ===  =====  =====  ======  =======  =========  ==============================================
chain_in_valid   in   1      west   clk     531 ps   470 ps
chain_in_last    in   1      west   clk     531 ps   470 ps
chain_in_data    in   32     west   clk     531 ps   470 ps
chain_in_flags   in   3      west   clk     531 ps   470 ps
chain_in_ready   out  1      west   clk     831 ps   720 ps
nbr_in_valid     in   1      west   clk     531 ps   470 ps     not registered at the edge
nbr_in_data      in   32     west   clk     531 ps   470 ps     not registered, goes through the switchbox
chain_out_valid  out  1      east   clk     831 ps   720 ps
chain_out_last   out  1      east   clk     831 ps   720 ps
chain_out_data   out  32     east   clk     831 ps   720 ps
chain_out_flags  out  3      east   clk     831 ps   720 ps
chain_out_ready  in   1      east   clk     531 ps   470 ps     not registered, drives the skid buffer's pop
nbr_out_valid    out  1      east   clk     831 ps   720 ps     set once PE1 has loaded a term since reset
nbr_out_data     out  32     east   clk     831 ps   720 ps     PE1's forward register (raw A)
clk              in   1      south
rst_n            in   1      south  clk     555 ps   500 ps     synchronous, active low
chain_head       in   1      south  static  555 ps   500 ps     1 on tile 0, 0 elsewhere
bank_data        in   64     south  clk     555 ps   500 ps     operands of the term issued a cycle earlier
bcast_data       in   32     south  clk     555 ps   500 ps     as bank_data
issue_valid      in   1      south  clk     555 ps   500 ps     0 is a bubble
issue_first      in   1      south  clk     555 ps   500 ps     term 0
issue_last       in   1      south  clk     555 ps   500 ps     term n-1
issue_context    in   4      south  clk     555 ps   500 ps     context index of the job
issue_mode       in   2      south  clk     555 ps   500 ps     [0] merge mode, [1] job tag, not read
issue_count      in   9      south  clk     555 ps   500 ps     n, stable over all terms of the job
cfg_valid        in   1      south  clk     555 ps   500 ps
cfg_write        in   1      south  clk     555 ps   500 ps
cfg_addr         in   8      south  clk     555 ps   500 ps     tile cfg word address
cfg_wdata        in   32     south  clk     555 ps   500 ps
cfg_rdata        out  32     south  clk     555 ps   500 ps     0 unless cfg_rvalid
cfg_rvalid       out  1      south  clk     555 ps   500 ps
status_flags     out  3      south  clk     555 ps   500 ps     the FLAGS register
test_mode        in   1      south  static  100 ps   100 ps     held by case analysis, not read
scan_en          in   1      south  clk     100 ps   100 ps     not registered, test enable of the clock gates
scan_in          in   2      south  clk     100 ps   100 ps     not read in RTL, connected by the scan stitch
scan_out         out  2      south  clk     100 ps   100 ps     0 in RTL, driven by the scan stitch
===============  ===  =====  =====  ======  =======  =========  ==============================================

Scan ports take 4 ns instead of 100 ps in shift mode.

7.2 Tile registers
------------------

The cfg port addresses 32-bit words. Table 16 gives the map.

Table 16. Tile cfg map

===========  ======  ===============================================================================
Address      Access  Content
===========  ======  ===============================================================================
0x00-0x3F    RW      context word: address bit 5 = PE, bits [4:1] = index, bit 0 = word (reset 0)
0x40         RW1C    FLAGS [2:0]: sticky flags of every FMA, merge and chain addition (reset 0)
others       RO      read 0, writes ignored
===========  ======  ===============================================================================

7.3 Pin timing
--------------

The issue signals of a term are at the tile pins one clk cycle before its
bank_data and bcast_data. issue_first marks term 0 and issue_last term n-1, and
both are set when n = 1. The top toggles issue_mode[1] from each job to the
next, but the tile keeps its partials apart with the index and round bits that
each term carries, so it does not read this bit.

A read (cfg_valid = 1, cfg_write = 0) returns cfg_rvalid = 1 with cfg_rdata
exactly 2 cycles after the pins carry the request. A write takes effect on the
context store before any term whose issue signals reach the pins 1 or more
cycles after the write.

A job's sums wait in the merge until the chain add on its upstream word
starts, so that word must reach chain_in no later than 20 cycles after the next
job's last issue signals reach the pins when that job reduces, and 17 cycles
after when it collects. In the array the word arrives at least 11 cycles
earlier. The tile merge testbench holds words up to these limits.

rst_n must be low at the pins for at least 3 cycles. The tile registers it once,
so chain_in_ready and chain_out_valid fall at the second clk edge after rst_n
falls at the pins, and stay 0 while it is low.


8 Outcomes of colliding requests
================================

This section gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

8.1 Queue entries
-----------------

Table 17 gives the outcomes between queue entries.

Table 17. Entries that meet

=================================================  ===================================================================
Case                                               Outcome
=================================================  ===================================================================
bank load queued behind a job on the same banks    the job reads the old words for every term, then the load's beats are taken
job queued behind a bank load                      the job reads the new words
two bank loads on one address                      the later entry's word remains
one bank load whose beats repeat an address        the later beat's word remains (stride 0, for example)
tile write queued behind a job                     the job uses the old value for every term, later jobs the new one
two tile writes to one cfg address                 the later entry's value remains
stream job followed by a bank load                 all ceil(n/4) stream beats are taken before the first bank beat
bank load followed by a stream job                 all bank beats are taken before the first stream beat
two stream jobs                                    the first job's beats, then the second's, with no lane shared
PUSH while results wait on result_ready = 0        accepted while the queue has room, jobs start as credits allow
=================================================  ===================================================================

8.2 Registers
-------------

Table 18 gives the outcomes between register accesses and events.

Table 18. Register accesses that meet

=====================================================  ==================================================================
Case                                                   Outcome
=====================================================  ==================================================================
two writes to one register                             applied in the order accepted, so the later value remains
read and write to one register, both outstanding       the read returns the old or the new value, and the order is free
read accepted after a write's B response               returns the written value
PUSH and writes to DESC0 to DESC2                      the entry holds the values of every DESC write accepted before the PUSH and of none after it
event and a W1C write on one bit in one cycle          the bit stays set, in IRQ_STATUS, FLAGS and a tile's FLAGS
tile FLAGS clear and an earlier job's late flags       the order is free unless the array is idle
PERF_CLEAR                                             the counters read 0 after it, and an event that reaches a counter in the clear's own cycle is lost
TILE window read during queued tile writes             queued tile writes have priority on the cfg bus, and a window read waits
TILE window read after a tile write on one address     returns the written value once the write has used the cfg bus
TILE window read while a tile write waits in queue     returns the old value
=====================================================  ==================================================================

A tile's FLAGS are cleared by a tile write, which can overtake the merge and
chain additions of a job that has issued its last term. Software that needs a
clean start clears them while STATUS.busy is 0.

8.3 MBIST
---------

Table 19 gives the outcomes where the two MBIST requests meet each other or a
reset. A CPU run is one that a write to MBIST_CONTROL started, and a TAP run one
that the TAP's level started.

Table 19. MBIST requests that meet

=================================================  ==================================================================
Case                                               Outcome
=================================================  ==================================================================
write of 1 during a TAP run                        PENDING is set, and the CPU's run starts once the TAP run has ended and the array is idle
TAP level rises during a CPU run                   the CPU's run goes on, and a TAP run follows it only if the level is still 1 and armed
TAP level falls during a CPU run                   the CPU's run goes on
write of 0 during a TAP run                        the TAP run goes on, and a pending CPU request is cancelled
both requests ready at one edge on an idle array   one run, recorded as the CPU's, and no TAP run follows while the level stays at 1
write of 1 with PENDING set or during a CPU run    nothing changes
write of 0 with PENDING set                        PENDING clears and no run starts, also at the edge at which the run would have started
write of 0 during a CPU run                        the run aborts
write of 0 at the edge at which DONE would rise    the run aborts, and DONE and BIST_DONE stay 0. One edge later the run has completed and the write changes nothing
TAP level at 1 from power-up, no jtag_trst_n       no TAP run starts, the CPU's requests run normally, and TAP_REQUEST reads 1
rst_n during a run of either request               the run aborts, PENDING, the recorded source and the status clear, and the TAP's level must be seen at 0 before it starts a run
rst_n with PENDING set                             the request is dropped, and MBIST_CONTROL reads 0
axi_rst_n during a run or with PENDING set         the run and the pending request go on, and BIST_DONE is set when the run completes
jtag_trst_n during a TAP run                       the TAP's level falls, and the run aborts two or three clk cycles later, after the synchronizer
jtag_trst_n during a CPU run or with PENDING set   no effect
=================================================  ==================================================================

Table 20 gives the outcomes between MBIST and other work, for a run of either
request.

Table 20. MBIST against traffic

=================================================  ==================================================================
Case                                               Outcome
=================================================  ==================================================================
request during a job                               the run waits until the array is idle, and the job's results are correct
request during a bank load                         the run waits until the load has retired and the queue is empty
request while jobs are queued                      the run waits until every queued entry has finished, including entries pushed meanwhile
PENDING while the run waits                        reads 1, and DONE and FAIL still show the previous run
PUSH during a run                                  accepted while the queue has room, and the entry waits for the end of the run
PUSH and a write of 1 to MBIST_CONTROL             taken in the order accepted, because the register block serves one access at a time
load beat during a run                             not accepted (load_ready is 0)
result beats during a run                          leave normally
register or TILE window access                     served normally
TAP level held at 1 after a run                    no new TAP run until the level has been seen at 0
write of 1 after a completed CPU run               starts a new run, with no write of 0 between
=================================================  ==================================================================

8.4 Resets
----------

Table 21 gives what each reset alone does to traffic, and the outcome of an
access in the first cycle after it ends.

Table 21. Resets in mid-traffic

===================================  ================================================================================
Case                                 Outcome
===================================  ================================================================================
rst_n during a job                   the job and every queued entry are dropped, and no result beat of them appears
rst_n with result beats waiting      result_valid falls and the beats are dropped
rst_n during a bank load             load_ready falls, and the written beats stay in the banks
rst_n, AXI ready signals             awready, wready and arready are low from the 6th clk edge after rst_n falls
rst_n, handshake before ready falls  accepted in the first axi_clk cycle of the reset and answered with SLVERR
rst_n with an AXI access accepted    OKAY if the register block took it before the last clk edge ahead of the fall, SLVERR if it took it after that edge or a TILE window read still waits for the cfg bus, and either response if it took it at that edge
rst_n with a PUSH in flight          answered with OKAY or SLVERR, and the entry never runs as a job
rst_n between AW and W of a write    the second half is held off by ready, then the write completes normally
rst_n with B or R valid              the response stays valid until taken
rst_n, new AXI requests              no AW, W or AR is accepted while the core or any tile is in reset
rst_n during MBIST                   the run aborts and the status clears (Table 19)
first cycle after rst_n ends         an AXI access is held off by ready until the AXI side sees the core and tiles out of reset, then completes with OKAY from reset values
axi_rst_n, AXI port signals          irq, bvalid, rvalid and the ready signals take their reset values at the third axi_clk edge after axi_rst_n falls
axi_rst_n during a write             abandoned with no response, but a write already passed to the core takes effect
axi_rst_n during a read              abandoned with no response
axi_rst_n, core side                 queued and running jobs, loads, results and every register continue unchanged
axi_rst_n and irq                    irq is 0 from the third axi_clk edge after axi_rst_n falls to the end of the reset, and follows IRQ_STATUS and IRQ_ENABLE after it
axi_rst_n during MBIST               the run and a pending request go on (Table 19)
first cycle after axi_rst_n ends     an access is accepted when the crossing has reopened, and completes normally
jtag_trst_n during MBIST             the TAP's request drops, which aborts only a TAP run (Table 19)
jtag_trst_n otherwise                jobs, loads and the AXI port are not affected, and the MBIST status is kept
first cycle after jtag_trst_n ends   the TAP is in Test-Logic-Reset with IDCODE selected
===================================  ================================================================================

The AXI ready signals come from axi_clk registers only. They fall within 5 clk
edges of rst_n falling (two synchronizer flops, the core's reset-state register
and one axi_clk register), which is why a handshake can still complete early in
a core reset. An access held off after a reset is never lost or refused,
because the ready signals only delay it.

8.5 AXI errors
--------------

The error responses are given in Table 4. A rejected or erroneous access changes
no register except IRQ_STATUS.ERROR for a rejected PUSH.
