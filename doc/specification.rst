.. ============================================================================
.. specification.rst : architecture, floorplan and clocking of the array
.. ============================================================================

===========================
cgra_array specification
===========================

The array is the FP32 multiply-add engine of the angle-estimation stage of an
imaging-radar processor, which carries four copies of it. It computes the
covariance and beamforming products of that stage as reductions on 16
processing elements (PEs), held in eight identical tiles of two PEs each.
Operands come from eight single-port 256x64 SRAMs, one for each tile, which a
128-bit load port fills between jobs. Every PE issues one fused multiply-add
per cycle, so the array sustains 16 FMAs per cycle between bank loads. The PE
sums are merged along a chain of tiles and leave through a 64-bit result port.
An AXI4-Lite port configures the array and queues its work. Memory BIST is
started and read through an IEEE 1149.1 TAP and, from release 1.2, through the
AXI4-Lite port as well.

The target is ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with hold
closed at FF as well. A second speed grade of the same design runs clk at
1,000 MHz, with the same RTL, outline, modes and ports. Release 1.2 is made as
an engineering change on the routed top of release 1.1 in each grade
(section 13). Ports, registers and the outcomes of colliding requests are
specified in the interface document, and integration in the integration notes.


1 Structure
===========

The design has two levels. The tile ``cgra_tile`` is hardened once and placed
eight times. The top ``cgra_array`` holds the tiles, the SRAMs with their
address generators, the spine and the control block. Table 1 gives the planned
sizes.

Table 1. Planned sizes

=================  =============  ======================================
Level              Copies         Planned instances
=================  =============  ======================================
cgra_tile          8              25,000 each
cgra_array (own)   1              15,000, plus eight SRAM macros
Total                             215,000
=================  =============  ======================================

The SRAM is the kit's ``fakeram_256x64`` abstract model (16.7 by 42 um), so every
figure that rests on its timing or power is an estimate.


2 Processing element
====================

A PE contains an operand switchbox, a five-stage FMA, the five partial
accumulators that live in the FMA loop, and a context store.

2.1 Operation
-------------

A job has n terms (1 to 256), numbered k = 0 to n-1. Term k computes::

    partial[k mod 5] = fma(A'(k), B(k), addend)

The addend is +0 for k < 5, so each partial starts from +0, and is otherwise the
value of partial[k mod 5] after term k-5. A'(k) is A(k) with its sign inverted
when the context's negate bit for the parity of k is set. Partials p(j) with
j >= n are +0. The PE sum is::

    ((p0 + p1) + (p2 + p3)) + p4

where each + is one FP32 addition. The PE flags are the OR of the flags of every
FMA of the job in that PE and of its four merge additions.

The interleaved accumulation follows the reference on reduced-precision matrix
engines, "RedMulE: A Mixed-Precision Matrix-Matrix Operation Engine for Flexible
and Energy-Efficient On-Chip Linear Algebra and TinyML Training Acceleration"
(Section 4.3 and Fig. 6d).

2.2 Number format
-----------------

Numbers are IEEE 754 binary32 with round to nearest even only. The FMA, the merge
adders and the chain adders follow the same rules:

* A subnormal input (exponent field 0, mantissa nonzero) reads as a zero of the
  same sign.
* The result a*b + c is computed exactly and rounded once to 24 bits with an
  unbounded exponent.
* Tininess is detected after rounding. A rounded nonzero magnitude below
  2^-126 gives a zero of the same sign as the rounded value and sets underflow.
  A value that rounds up to exactly 2^-126 is not tiny, and an exact zero result
  never sets underflow.
* A rounded magnitude of 2^128 or more gives an infinity of the same sign and
  sets overflow.
* Every NaN result is the quiet NaN 0x7FC00000. Invalid is set for inf * 0 in
  either order (whatever c is), for a product infinity added to an addend
  infinity of the opposite sign, and for any signaling NaN input (exponent 0xFF,
  mantissa nonzero, mantissa bit 22 clear). A quiet NaN input gives 0x7FC00000
  without the flag, unless inf * 0 also holds.
* Other infinite results follow IEEE 754 without a flag (inf * x + c = inf for
  finite c).
* When a*b + c is exactly zero the result is +0, except that it is -0 when the
  product sign and the sign of c are both negative, as in (-0) + (-0).
* The three flags are always ordered flags[0] invalid, flags[1] overflow,
  flags[2] underflow.
* An adder computes a + b as exactly fma(a, 1.0, b).
* The negate bit inverts the sign of a before the product, also for zeros and
  NaNs, so the FMA computes fma(-a, b, c).

2.3 Operand switchbox
---------------------

Each of A and B has a 3-bit select, one for even k and one for odd k. Table 2
lists the sources.

Table 2. Switchbox sources

====  ======================  ================================================
Code  Source                  Value for term k
====  ======================  ================================================
0     bank lane 0             bank_data[31:0] of term k
1     bank lane 1             bank_data[63:32] of term k
2     broadcast               bcast_data of term k
3     previous broadcast      bcast_data of term k-1 of this job, +0 for k = 0
4     neighbor                upstream PE's raw A of term k-1, +0 for k = 0 or nbr_in_valid = 0
5     own forward             this PE's raw A of term k-1, +0 for k = 0
6     context constant        word 1 of the context entry
7     zero                    +0
====  ======================  ================================================

The raw A is the selected value before the negate bit is applied. The upstream
PE of PE1 is PE0 of the same tile, and the upstream PE of PE0 in tile t is PE1
of tile t-1, reached over nbr_in. Tile 0's nbr_in is tied to zero. The hop from
a forward register to the next PE's operand register takes one cycle through
the 8:1 multiplexer, also between tiles, so nbr_in is not registered at the tile
edge.

2.4 Context store
-----------------

Each PE has CONTEXT_DEPTH context entries of two 32-bit words, and the job's
context index selects one entry for all of its terms. The store is read one
cycle ahead of the operands, so a job can switch the switchbox without idle
cycles, as in the run-time dataflow reconfiguration of TinyVers ("TinyVers: A
Tiny Versatile System-on-chip with State-Retentive eMRAM for ML Inference at the
Extreme Edge", Section IV-B, Dataflow Reconfiguration). Table 3 gives the layout of an entry. Both words
reset to 0.

Table 3. Context entry

======  =======  ==========================================
Word    Bits     Field
======  =======  ==========================================
0       [2:0]    even k, select A
0       [5:3]    even k, select B
0       [6]      even k, negate
0       [7]      reserved
0       [10:8]   odd k, select A
0       [13:11]  odd k, select B
0       [14]     odd k, negate
0       [31:15]  reserved
1       [31:0]   context constant
======  =======  ==========================================

Reserved bits read 0 and ignore writes, so an entry stores 46 bits.

The complex covariance x * conj(y) shows the intended use of the parity fields.
x = a + jb is held in the bank lanes (real part in lane 0), and y = c + jd comes
from bank b with alternating broadcast lanes. The job reads every address twice
(repeat) and has n = 2 x samples. Table 4 gives the two contexts.

Table 4. Contexts for x * conj(y)

=========  =========================  ==================================  ========
PE         Even k                     Odd k                               Sum
=========  =========================  ==================================  ========
real       A = lane 0, B = broadcast  A = lane 1, B = broadcast           ac + bd
imaginary  A = lane 1, B = broadcast  A = lane 0, B = broadcast, negate   bc - ad
=========  =========================  ==================================  ========

2.5 FMA pipeline
----------------

The FMA has five register stages, and its result register feeds the addend
select of the first stage, so the accumulate loop closes in exactly five cycles
and holds the five partials in flight. Table 5 gives the split as built. There
is no leading-zero anticipation.

Table 5. FMA stages

=====  =======================================================================
Stage  Work
=====  =======================================================================
S1     operand classes, special operands, addend select, two 24x12 partial products
S2     product sum, addend alignment with sticky bit
S3     75-bit addition
S4     leading-zero count, normalization shift
S5     rounding, special results, result register
=====  =======================================================================

The operand and forward registers load only with a valid term, and the FMA
stages advance with a valid term. After a job's last term they advance four
more times (drain) to bring that term into the result register, unless the next
job's first term arrives first and stops the drain. The next job's terms then
push the remaining partials of the previous job out, so the sequencer issues
the first min(4, n) terms of every job in consecutive cycles (section 4.3). In
every other cycle all stages hold, under a clock gate whose enable is also
forced by reset so that gated flops take their reset values.

Each term carries its partial index, a first-round bit (k < 5), a final bit
(k + 5 >= n), the last-term bit and the merge mode through the FMA as side
data. The first-round bit selects the +0 addend, and the last term of a job
shorter than five terms marks the higher partials as +0. A term therefore
lands in partial k mod 5 whatever the bubbles, and results are bit-identical
with and without them.


3 Tile
======

The tile contains two PEs, the merge unit, the configuration port, the flags
register and a two-entry skid buffer on the chain in each direction. Every
output comes from a register. Every input is registered at the tile edge except
these:

* nbr_in, which goes through the switchbox straight into PE0's operand register.
* chain_out_ready, which drives the pop of the outgoing skid buffer.
* scan_en, which goes straight to the clock gates as their test enable.
* issue_mode[1], test_mode and scan_in, which no tile logic reads.

The tile needs no job tag, because every term carries its partial index and
round bits (section 2.5). scan_in is connected when the chains are stitched
after placement. The tile's sign-off configuration must list issue_mode[1] and
test_mode as unread inputs.

3.1 Merge
---------

The merge unit shares three pipelined FP32 adders (latency 3 cycles) between
the PE sums, the tile sum and the chain sum. The addition order
is fixed, so the reference model and the RTL agree bit for bit:

* PE sum: ((p0 + p1) + (p2 + p3)) + p4.
* Tile sum (reduce mode only): PE0 sum + PE1 sum.
* Reduce chain word: the tile sum on the head tile, and chain_in + tile sum on
  every other tile.

3.2 Chain protocol
------------------

The link carries 32-bit data, 3 flag bits and a last bit with valid and ready.
chain_head is tied high only on tile 0 and tells that tile not to wait for
upstream words. Table 6 gives the words that a tile sends per job.

Table 6. Chain words per job

=======  ===============================================  ======================================
Mode     Words sent by tile t                             Flags of an own word
=======  ===============================================  ======================================
reduce   one word with last = 1                           upstream word's flags (not on the head), both PE flags, tile and chain addition flags
collect  upstream words unchanged with last cleared,      that PE's flags
         then PE0 sum, then PE1 sum with last = 1
=======  ===============================================  ======================================

The head tile sends only its own words. Because no combinational path spans two
tiles, each link is a register-to-register path through one channel.

3.3 Latency
-----------

Table 7 gives the tile's latencies as measured in simulation, counted in clk
cycles from the last term's issue signals at the tile pins, or from the event
named.

Table 7. Tile latencies

==============================================================  ==========
Path                                                            Cycles
==============================================================  ==========
last issue to chain_out_valid, head tile, reduce                24
last issue to first and second own word, head tile, collect     21, 22
last partial in the result register to PE0 sum                  10
last partial in the result register to PE1 sum                  11
last partial in the result register to tile sum                 14
chain_in word to chain_out word, reduce (one hop)               5
chain_in word to chain_out word, collect (pass-through)         2
last issue to chain_out_valid of tile 7, reduce                 59
==============================================================  ==========

3.4 Pending sums
----------------

A tile holds one pending tile sum (reduce) or two PE sums (collect) for one job.
The spacing rule of section 4.4 guarantees that the next job's sums are written
only after the pending ones have left.

3.5 Configuration and flags
---------------------------

The cfg port writes and reads the context stores and the flags register. The
flags register is the sticky OR of the flags of every FMA, merge addition and
chain addition in the tile, and drives status_flags. It only feeds the array's
TILE_FLAGS register, while the flags of each job travel with its sums. Its
clear against a new flag or a late merge is given among the outcomes of
colliding requests in the interface document.

The tile registers its rst_n input once and resets from that register. The
reset clears all control state, contexts, flags, pending sums and skid buffers.


4 Top level
===========

4.1 Units
---------

Table 8 lists the units of the top level.

Table 8. Top-level units

======================  ==============================================================
Unit                    Function
======================  ==============================================================
SRAM wrapper (8)        fakeram_256x64 behind a wrapper with the BIST multiplexer
Address generator (8)   load and compute addresses for one bank
Spine                   pipelined buses along the central row for load data, broadcast, issue and cfg
Sequencer               job queue, issue, spacing and result credits
Load port               128-bit valid/ready, bank beats and stream beats
Result buffer           24 beats in front of the 64-bit result port
AXI4-Lite slave         protocol and the clk to axi_clk crossing
Register block          registers, PUSH, counters, the TILE window and the CPU's MBIST request
MBIST controller        March C- on all eight SRAMs at once, one fail flag per SRAM, run for the TAP or the CPU
TAP                     IEEE 1149.1 controller with IDCODE, BYPASS and MBIST access
Reset synchronizers     rst_n and axi_rst_n, each in its own domain
======================  ==============================================================

4.2 Queue and ordering
----------------------

The queue holds 4 entries in the clk domain, counting the running one, and
runs them strictly in order. An entry is a job, a bank load or a tile write, and
its descriptor is copied into clk registers when it is pushed. The running entry
leaves the queue when it retires: a job at the issue of its last term, a bank
load after its last beat, and a tile write when it is sent to the tiles. A job
that waits for credits or for the spacing rule therefore still counts. The
descriptor formats are given in the interface document. The ordering rules are:

* A bank load accepts beats only as the running entry, and no earlier than 4
  cycles after the previous job's last term (LOAD_GAP = 3, checked a cycle
  ahead). Beats reach the SRAMs without delay matching while terms read them 5
  cycles after issue, so the gap keeps every read of the earlier job ahead of
  the first write. The load retires after its last beat is written.
* A tile write is sent no earlier than WRITE_GAP = 7 cycles after the previous
  job's last term, when that job's issue signals have reached every tile, and
  takes effect before any later job's first term.
* Stream beats are accepted as soon as the stream job is the running entry and
  no MBIST run is active, before its first term, into a stream buffer of 2
  beats.

The load port therefore never needs a tag, because bank beats and stream beats
arrive in queue order.

4.3 Issue and credits
---------------------

Terms issue one per cycle. All eight banks are read at the same address in the
same cycle, and tile t gets bank t's word. Bubbles come only from the load
stream (no beat yet), from the credit check and from the spacing rule. A job's
first min(4, n) terms always issue in consecutive cycles. Otherwise the previous
job's last partials would wait in the FMA (section 2.5) and its merge would
collide with the next job's. A bank job issues every term back to back once it
has started, and a stream job starts only when its first beat, which carries
four terms, is in the stream buffer.

The result buffer holds 24 beats, with the output register in front of the
result port in addition. The sequencer keeps 24 credits, one per buffer entry.
A job starts only when enough credits are free for all of its results (reduce 1
beat, collect 8), takes them at its first term, and each beat accepted on the
result port returns one. A collect job's last beat is accepted about 70 cycles
after its last term, so three collect jobs hold credits at once when they
follow each other at JOB_GAP, and 24 credits keep them JOB_GAP apart. Results
never wait for room, so chain_out_ready of tile 7 is tied to 1 and result_ready
low never stalls the tiles. Beside tile 7,
a collector pairs collect words into beats, PE0's word in the low half, and a
word with last set at an even position is a reduce sum. result_data is cleared
whenever the output register empties.

4.4 Job spacing
---------------

A job's first term issues no earlier than the cycle after the previous job's
last term, and its last term issues no earlier than JOB_GAP = 48 cycles after
the previous job's last term. The sequencer inserts bubbles before the first
term as needed.

The rule counts from last terms because a job's sums appear at a fixed latency
after its last term. A rule that only spaced job starts lets a long job be
followed by a short one whose sums trail by a cycle. The longest hold of a
pending sum is in tile 7, which in simulation held its tile sum for 33 cycles
(reduce) and its two PE sums for 30 cycles (collect). The smallest gap at which
no sum was overwritten was 36 cycles, so JOB_GAP = 48 leaves 12 cycles of
margin. Jobs of 48 terms or more are not slowed by the rule.

4.5 Operand path
----------------

The spine runs along the central row in four columns, and column c holds tiles
and banks c and 7-c. Read commands, issue signals, broadcast selects and the
stream word are delay-matched, so every column acts at the same edge. Table 9
numbers the edges of one term from the sequencer's term register.

Table 9. Edges of one term

====  ==================================================================
Edge  Register
====  ==================================================================
0     term register in the sequencer
4     address register of every bank
5     SRAM read
6     bank register, and the issue signals at the tile pins
7     lane and broadcast registers, and the operands at the tile pins
8     tile port register
9     PE operand register
====  ==================================================================

A bank read therefore reaches the FMA operand register at the fourth clock edge
after the SRAM read edge (the requirement allows five). The broadcast select and
the stream word reach the centre through 6 pipeline stages, in step with the
bank registers. The issue signals reach every tile port one cycle ahead of the
operands, so that the context store is read in time.

4.6 Latency
-----------

Table 10 gives the latency of a 256-term reduce job on an idle array, as measured
by the testbench (section 9). Cycles are counted from the clk edge at which the
PUSH write's W handshake completes. A single job is not delayed by the spacing
rule.

Table 10. Latency of a 256-term reduction

====================================================  ==========
Step                                                  Clk edge
====================================================  ==========
entry in the queue                                    1
first term in the term register                       4
first address in the address registers                8
first term's issue signals at the tile pins           10
last term in the term register                        259
last word out of tile 7                               324
result_valid                                          325
====================================================  ==========

Behind another job, a job's results follow the previous job's by the larger of
its term count and JOB_GAP, as Table 11 shows for back-to-back jobs without
stream bubbles.

Table 11. Spacing of back-to-back jobs

======  ==========================  ==================
Terms   Cycles between last terms   FMAs per cycle
======  ==========================  ==================
1       48                          0.33
16      48                          5.3
48      48                          16
256     256                         16
======  ==========================  ==================


5 Clocks and resets
===================

5.1 Clocks
----------

Table 12 lists the clocks. The 1,000 MHz grade runs clk at 1.000 ns and
axi_clk at 2.000 ns, and jtag_tck as here.

Table 12. Clocks

==========  ===============================  ===========  ========================================
Clock       Source                           Period       Logic
==========  ===============================  ===========  ========================================
clk         port clk                         1.111 ns     tiles, SRAMs, spine, sequencer, ports, MBIST
axi_clk     port axi_clk, clk divided by 2   2.222 ns     AXI4-Lite slave
jtag_tck    port jtag_tck                    20 ns        TAP
==========  ===============================  ===========  ========================================

axi_clk is generated outside the array, and its rising edges coincide with every
other rising edge of clk. The constraints define it as a generated clock of clk
at its own port, so the AXI port is timed against axi_clk and the crossings
between clk and axi_clk are timed paths with no synchronizers. The allowed skew
between the two clock ports is given in the integration notes and is added as
uncertainty between the clocks. The axi_clk tree is built to the latency of clk
at the control block. A write crosses into clk as a toggle or pointer, never as
a one-cycle strobe, and core events reach the AXI side as sticky levels or
counters. A crossing is closed while either side is in reset, and when it
reopens the receiver loads the sender's current value without acting on it.

jtag_tck is asynchronous. The TAP's MBIST request crosses into clk as a level
through a two-flop synchronizer, and the MBIST status is held stable and read in
jtag_tck through two-flop synchronizers, with the fail flags taken only when the
synchronized done is set. The CPU's MBIST request comes from the register block
in clk and needs no synchronizer.

5.2 Resets
----------

rst_n and axi_rst_n are synchronized by two flops in their own domains and used
as synchronous resets, because the scan flops of ASAP7 have no reset pin. In
test mode the synchronizers are bypassed. The top passes the synchronized core
reset to each tile's rst_n through a register of its own, also in test mode,
and the tile registers it once more. The core counts as in reset until one
cycle after the last of these tile reset registers has released. jtag_trst_n
resets the TAP asynchronously, as IEEE 1149.1 requires, with non-scan flops
that have a reset pin. Table 13 gives what each reset does when it is asserted
alone.

Table 13. Resets

=============  ===========================================================  ===========================================
Reset          Clears                                                       Keeps
=============  ===========================================================  ===========================================
rst_n          every register of the register map, queue, running job,      SRAM contents, the AXI side's own state
               result buffer, MBIST state and the CPU's request, all tile
               state and contexts
axi_rst_n      the AXI transaction in flight (no response), the port's      every register, queued and running jobs,
               own state, irq                                               MBIST runs and requests
jtag_trst_n    TAP state (Test-Logic-Reset) and the TAP's MBIST request,    everything in clk and axi_clk, including
               so a run that the TAP started aborts                         a run or request of the CPU
=============  ===========================================================  ===========================================

No port accepts a transfer while the logic behind it is in reset. While the core
or any tile is in reset, load_ready is low, result_valid is low, and the AXI port
accepts no new address or data. While the AXI side is in reset, it completes no
handshake. A tile in reset holds chain_in_ready and chain_out_valid low. The
outcomes for traffic that meets a reset are given in the interface document.


6 Modes
=======

Table 14 lists the timing modes. Every mode is closed at SS and FF. The tile has
func, shift and capture.

Table 14. Modes

========  =================================================  =========================================
Mode      Clocks                                             Held by case analysis
========  =================================================  =========================================
func      clk, axi_clk and jtag_tck as in Table 12           test_mode 0, scan_en 0
shift     clk and axi_clk 10 ns from their ports, jtag_tck   test_mode 1, scan_en 1
capture   as func                                            test_mode 1, scan_en 0
mbist     as func                                            test_mode 0, scan_en 0, SRAM wrappers on BIST
========  =================================================  =========================================

The timing exceptions and the case analyses of every mode are listed in
section 12.


7 Floorplan
===========

7.1 Tile
--------

The tile is square at 62% utilization (cells and taps over the core). Its side
is taken from the cell area after the scan swap, with the taps added, as the
square root of that area over 0.62. It is rounded so that the number of 0.27 um
rows is even, because a flipped copy must keep its rails. A margin of four rows
surrounds the core. Table 15 gives the outline at CONTEXT_DEPTH = 16.

Table 15. Tile outline

==============================  ==============
Item                            Value
==============================  ==============
core side                       70.2 um
rows                            260
utilization at the floorplan    61.30%
die side                        72.36 um
==============================  ==============

PE0 fills the west half and PE1 the east half, above a southern band that
holds the port registers, the context stores and the merge unit, so the chain
runs west to east along that band. Table 16 places the pins.

Table 16. Tile pins by edge

=====  =====  ===================================================================
Edge   Layer  Pins
=====  =====  ===================================================================
West   M4     chain_in_*, chain_in_ready, nbr_in_*, from 3 um up to a third of the edge
East   M4     chain_out_*, chain_out_ready, nbr_out_*, at the heights of the west pins
South  M5     every other pin, interleaved and spread along the edge
=====  =====  ===================================================================

West and east pins are spaced evenly and mirror each other in y, so each link
crosses a channel straight. Signals use M1 to M6. The power grid has rails on M1 and M2, straps on
M5 and M6, and the supply pins on M7 straps.

7.2 Top
-------

Two rows of four tiles face a central row of SRAMs and spine. The lower row is
flipped about the x axis (FS), so its south edge faces up, and tiles 0 to 3 run
west to east. The upper row is mirrored (FN), so its south edge faces down and
its chain runs east to west through tiles 4 to 7. The chain crosses from tile 3
to tile 4 through a corridor at the east end of the central row, with
repeaters, and tile 7 ends beside the result port. The link pins in the
southern third keep the corridor hop to about 75 um. Channels between tiles are
10 um wide and hold no cells.

The central row holds SRAM t in the column of tile t, so each column holds two
SRAMs side by side, with the pin edge of each toward its address generator and
bank register. The spine is a band of pipeline registers at each column, and the
control block sits at the west end of the central row, beside the ports, which
are all on the west edge.

The die is about 345 by 210 um. Its width is four tiles and three channels
(322 um) plus the east corridor and the edge margins. Its height is two tile
rows (146 um) plus a central row of about 64 um, which takes the 42 um height
of an SRAM with room for the spine. Signals use M1 to M7. M8 and M9 straps
cover the die, fed by VDD and VSS bumps that alternate on a 50 um pitch.


8 Budgets
=========

8.1 IR drop
-----------

Static IR drop must stay under 3% per rail at 1.25 times the workload's power,
which is 2.4% at the workload's power. The drops of the two levels add, so the
budget is shared as 0.5% in the tile and 1.8% in the top, with 0.1% left over.
Each SRAM macro counts as 3 mW, an estimate, since the abstract model carries
no power figures.

8.2 Tile-to-tile links
----------------------

A link has one cycle less 30 ps of setup uncertainty, 1,111 - 30 = 1,081 ps at
900 MHz and 1,000 - 30 = 970 ps at 1,000 MHz. Table 17 splits it into segments. The timer applies the 5% derate to the delay
of each segment, so every share is a derated delay.

Table 17. Link budget

===========================================================  ========  =========
Segment                                                      900 MHz   1,000 MHz
===========================================================  ========  =========
source clock pin to output pin, at a 25 fF load              250 ps    230 ps
channel (10 um)                                              60 ps     60 ps
or corridor (about 75 um, with repeaters)                    150 ps    150 ps
input pin to destination register, through the switchbox     550 ps    500 ps
left for skew and derates, through the corridor              131 ps    90 ps
===========================================================  ========  =========

The left-over covers 20 ps of skew between tile clock pins and the derate on
the tiles' own clock trees. The tile's constraints take the period less the
setup uncertainty less the inside share. At 900 MHz, link inputs get an input
delay of 1,111 - 30 - 550 = 531 ps, and link outputs an output delay of
1,111 - 30 - 250 = 831 ps, so an output must be valid 250 ps after the clock
edge. At 1,000 MHz they get 1,000 - 30 - 500 = 470 ps and 1,000 - 30 - 230 =
720 ps. The input delay holds the inside of the tile to its own share, rather
than to what the source and the corridor leave, so that the link keeps its
margin. The ready signals run the other way and take the same budgets.

8.3 Hold and clock pins
-----------------------

The channels hold no cells, so the tiles pad the links for hold themselves. The
tile's west inputs and east outputs have minimum delays of -30 ps, which cover
20 ps of skew between tile clock pins and 10 ps of derate on two trees of about
100 ps at FF. The timer adds the 8 ps of hold uncertainty. South-edge ports face
registers in the central row and get half a cycle each way. Outside shift mode
the scan ports get a small budget, because the lockup latch before scan_out
already takes half of the cycle. The budgets of every tile port are listed in
the interface document. The top's clock tree times each tile clock pin early by
the tile's own insertion delay, read from the tile's timing views at each
corner, so that tile registers and top registers are balanced rather than the
pins.

8.4 Threshold voltage
---------------------

SLVT cells stay at or under 28% of the cells at each level. Synthesis maps to
LVT, and repair moves only critical cells to SLVT.


9 Throughput figures
====================

The testbench reports two figures, which Table 18 defines. The values in the
last column were measured by the testbench run workload at commit 9d2151b.

Table 18. Throughput figures

==================  ===============================================================================  ============  ========
Figure              Definition                                                                       Target        Measured
==================  ===============================================================================  ============  ========
fmas_per_cycle      16 x n x (jobs - 1) over the clk cycles from the first job's last result beat    16.0 or more  16.000
                    to the last job's last result beat, for 5 collect-mode covariance jobs of
                    n = 256 terms pushed back to back with result_ready held high
reduction_cycles    clk cycles from the edge at which the PUSH write's W handshake completes to      340 or fewer  325
                    the edge after which result_valid of the sum is high, for one 256-term reduce
                    job on an idle array
==================  ===============================================================================  ============  ========

Table 10 breaks reduction_cycles down. The run also reports the start and end of
the sustained window (1,648.7 ns and 2,786.4 ns from the start of simulation),
which bound the activity used for power analysis.


10 Test
=======

10.1 Scan
---------

Every flop of the clk and axi_clk domains is a mux-D scan flop, except the first
stages of synchronizers, the reset synchronizers and the TAP. The scan ports are
RTL ports at both levels, and the chains are stitched after placement and
ordered by placement. Table 19 gives the chains.

Table 19. Scan chains

==========  ======  ======================================================================
Level       Chains  Structure
==========  ======  ======================================================================
cgra_tile   2       each ends in a lockup latch before scan_out[i]
cgra_array  16      chain c runs through chain c mod 2 of tile c/2 (rounded down), then a
                    share of the top's flops, the last of which drives scan_out[c]
==========  ======  ======================================================================

scan_in[c] drives the tile's scan_in pin directly, and the tile's own lockup
latch ends its part of the chain. Where a top chain holds axi_clk flops, which
chains 0 and 1 do, they come first, and a lockup latch on axi_clk follows the
last of them. The 16 top chains are balanced within 2% in length. The clock
gates take scan_en as their test enable.

10.2 Memory BIST
----------------

The MBIST controller runs March C- on all eight SRAMs at once at the core clock,
one operation per cycle, with all-zero and all-one words::

    w0; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

This is 10 operations per address, 2,560 in all. The run stays active for 3
cycles after its last operation, while the last read is compared. While it
runs, load_ready is low and no job starts. The BIST write data comes from one
flop that fans out to all eight SRAMs and is buffered in the layout.

A run is requested through the TAP or, from release 1.2, by the CPU through the
register block (section 10.3). It starts only when the array is idle and no run
is active. On an idle array, a run requested through the TAP starts at the
second clk edge after the edge at which the request enters the clk
synchronizer, and done is set at the 2,565th edge after it. The delays of a run
requested by the CPU are given in the interface document, and the access
sequences of both requests in the integration notes.

10.3 MBIST requests
-------------------

In release 1.1 the controller took only the TAP's level, which armed it once
seen low. Release 1.2 adds the CPU's request as a command rather than a level,
so that a CPU restarted without a reset of the array cannot leave the
controller disarmed. Each request arms and aborts on its own, and the run
records which request started it. Table 21 lists the five flops that the change
adds.

Table 21. Flops added in release 1.2

==============  ================  ===============================================================
Flop            Unit              Function
==============  ================  ===============================================================
cpu_pending     MBIST controller  the CPU's request waits for an idle array (MBIST_RESULT.PENDING)
run_by_cpu      MBIST controller  the active run was started by the CPU
completed       MBIST controller  a run finished without abort in the previous cycle
IRQ_STATUS[3]   register block    BIST_DONE, set one cycle after completed
IRQ_ENABLE[3]   register block    enable of BIST_DONE
==============  ================  ===============================================================

The register block decodes a write to MBIST_CONTROL with strobe bit 0 set and
gives the controller a one-cycle write strobe and bit 0 of the write data. The
controller applies these rules:

* The TAP starts a run when its synchronized level is 1, it is armed, the
  array is idle and no run is active. It is armed while its level is 0 and
  disarmed at every start, whichever request made it.
* A write of 1 sets cpu_pending unless the CPU's run is active. cpu_pending
  starts a run when the array is idle and no run is active, and clears at that
  start or at a write of 0. A write of 0 also blocks a start at its own edge.
* At every start, run_by_cpu records whether the CPU's request made it, so a
  start by both requests at one edge counts as the CPU's.
* An active run aborts on a write of 0 when run_by_cpu is set, and on a low TAP
  level when it is clear.
* completed is set by a finish without abort, so a write of 0 at the
  finishing edge gives an aborted run.

MBIST_CONTROL reads cpu_pending, or an active run with run_by_cpu set.
MBIST_RESULT reads done, busy, fail, cpu_pending and the synchronized TAP level
through the existing read multiplexer, with no flops of its own. Every added
path lies in clk, and the TAP, its request flop and the status synchronizers
are unchanged.


11 Sizing
=========

CONTEXT_DEPTH (in the package ``cgra_pkg``) sets the tile's size and may range
from 4 to 16. It is set to 16. Trial synthesis of the tile (LVT, SS) gave 18,098
instances at a depth of 8 and 20,598 at 16, so 16 is the depth within the legal
range that comes nearest the planned 25,000. Table 20 gives the sizing figures.

Table 20. Sizing

=================================  ==========================================
Item                               Value
=================================  ==========================================
CONTEXT_DEPTH                      16
context bits per PE                16 x 46 = 736
cgra_tile cells, synthesized       20,670 (commit 921ea64)
cgra_tile core side                70.2 um (Table 15)
cgra_array own cells, synthesized  14,115, of which 5,752 registers
cgra_array flat cells              174,797
=================================  ==========================================


12 Timing exceptions
====================

Every exception of both levels stands in their constraints with its reason in
the comment above it. The resets and the TAP reset are bounded by a maximum
delay with no hold check, because they are asynchronous to the clocks that
they reach. The crossings between jtag_tck and the core clocks are bounded in
the same way, by one core period at the first synchronizer stage. Table 22
lists the exceptions with the endpoints that each covers in each mode, and
Table 23 the case analyses that set each mode. A dash marks a mode in which the exception
or case analysis is not set. Both tables are generated by ``make
exception-table`` from the constraints and the final netlists, and that target
fails when a constraint cannot be read, when an exception has no comment or
when it matches no endpoint. They give the 900 MHz grade. The 1,000 MHz grade has the same
exceptions, with 1000 ps in place of 1111 ps wherever a bound is one core
period.

Table 22. Timing exceptions

.. include:: generated/exceptions.inc

Table 23. Case analyses

.. include:: generated/case_analysis.inc


13 Release 1.2
==============

Release 1.2 lets the processor's CPU start memory BIST and read its result over
the AXI4-Lite port, which in the vehicle is the only port of the array that it
reaches. It is made as a functional engineering change order (ECO) on the routed
top of release 1.1 in each grade, so the signed-off layout is kept and only the
new logic is placed and routed. The tile and its views, the top's ports and its
outline do not change.

13.1 Sources
------------

The RTL stays that of release 1.1, held by the lock. The change is a patch in
``eco/`` that make applies to a copy of the RTL, and a second patch adds the
runs of the change to a copy of the testbench. Synthesis of the patched copy,
with the scripts and constraints of release 1.1, gives the reference netlist,
against which the netlist of the ECO is proved equivalent.

13.2 ECO stage
--------------

The layout flow has an ECO stage (``flow/cgra_array/eco.tcl``, make target
``route-top`` with ``ECO=1``) that starts from the routed top of its grade.
The stage:

* traces the start layout's scan connections through their buffers, and gives
  the reference netlist the same scan cells, SI and SE sources and lockup
  latches, so that the target differs from the start only in function,
* puts the five new flops, as scan flops, into the top chain behind
  ``u_registers.irq_status[2]`` (chain 13), which passes through the register
  block,
* has the router update the start database to the target netlist, which keeps
  every cell that still serves, adds the new logic with the register names of
  synthesis, and places it beside the register block and the MBIST controller,
* replaces each start cell that the update gives another function by a new
  cell, puts every other start cell back in its place and orientation, and
  locks them while the new cells are placed,
* clocks the new flops from the clk leaf of the flop that they follow in the
  chain, so the clock tree keeps its cells,
* repairs slew and setup with every start cell, and every net that reaches no
  new cell, held, so that only the new logic is sized or buffered,
* routes only the changed nets, by incremental global and detailed routing,
  and puts back under their own names the fillers of every site that no new
  cell took.

A top chain holds about 2,400 flops, so five more lengthen one chain by about
0.2%, and the 16 chains stay within the 2% balance of section 10.1. The stage
writes the chain definition with the new flops and a record of every cell
added, replaced, removed (fillers included) and moved, and of every net whose
pins changed (``reports/eco_changes.rpt``).

13.3 Sign-off
-------------

Each grade's change has its own sign-off configuration,
``signoff/cgra_array_eco.toml`` at 900 MHz and
``signoff/cgra_array_1000_eco.toml`` at 1,000 MHz. Each takes the locked limits
of its grade and adds a frozen table, which names the release 1.1 database that
the ECO starts from, and the change's own targets: at most 200 cells added, the
plan's estimate, and no start cell moved. The nets rerouted are recorded. The
start cells that the change removes and the five new clock sinks are listed as
exceptions of the frozen check, with their reason. Table 24 gives what the
frozen table holds against that database.

Table 24. Frozen against the release 1.1 top

======================  ==========================================================
Item                    Rule
======================  ==========================================================
ports                   names, pin shapes, layers and order unchanged
outline                 unchanged
start cells             every cell in its place, except the listed removals
                        (fillers are not compared)
tiles and SRAM macros   unchanged in place and orientation
clock tree              no cell added, removed or moved, sinks changed only by the
                        listed new flops
netlist                 proved equal to the reference netlist by the equivalence check
======================  ==========================================================

Every target of release 1.1 holds on the ECO's database as well: setup and
hold in all four modes at both corners, flat timing across the hierarchy, the
SLVT share, static IR drop, chain balance, and scan shift and MBIST on the
final netlist. The mbist mode finds the run flag by its RTL name
(u_mbist.active), which the change keeps, and times the new paths at the core
clock like every other BIST path. The base of each grade is built and signed
off first, with its recorded figures, and the ECO starts from it.
