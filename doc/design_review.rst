.. ============================================================================
.. design_review.rst : review findings on the architecture and their fixes
.. ============================================================================

==============
Design review
==============

The architecture was reviewed before design work by working concrete cases
through it, and every fault that could be shown with a failing case was fixed
in the specification. Rows DR-1 to DR-19 come from the review of the first
architecture, and rows SR-1 to SR-5 from the review of the changes that
followed it. Where a later row changes an earlier fix, the later row holds.
Rows MR-1 to MR-3 answer the mutants that survived sign-off. Rows EM-1 to EM-4
come from the review of the release 1.2 change, which starts MBIST and reads
its result over the AXI4-Lite port, rows PR-1 to PR-5 from the review of
the plan for the power recovery of release 1.3, and rows GT-1 to GT-7 from
the review of the plan for the clock-gated tile of release 1.4.


1 Findings
==========

Table 1 lists the findings. The last column names the testbench run, or the
timing, layout or simulation run, that covers each one.

Table 1. Review findings

+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| ID    | Severity | Failing case                               | Fix                                  | Covered by           |
+=======+==========+============================================+======================================+======================+
| DR-1  | high     | Job A is followed at once by a stream job  | Operand and forward registers load   | stalls               |
|       |          | B, and load_valid drops for a cycle after  | only with a valid term, and the      |                      |
|       |          | one of B's first terms while A drains. The | drain advances only until the next   |                      |
|       |          | bubble enters B's five-slot loop, so later | job's first term has entered.        |                      |
|       |          | terms land in the wrong partial, and a     |                                      |                      |
|       |          | neighbor-fed PE takes the bubble as an     |                                      |                      |
|       |          | operand.                                   |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-2  | high     | Four 1-term reduce jobs issued in          | A tile holds one pending sum set,    | short                |
|       |          | consecutive cycles give every tile four    | and jobs are spaced (by a 40-cycle   |                      |
|       |          | sums before the chain can carry the first, | start rule, since replaced by the    |                      |
|       |          | so three are overwritten and their results | rule of SR-1).                       |                      |
|       |          | never come.                                |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-3  | high     | In a 2-term job followed by another job,   | Each term carries its partial index  | short                |
|       |          | the slots of p2 to p4 carry the next job's | and round bits through the FMA, and  |                      |
|       |          | first terms, and the merge adds them in.   | the merge takes only partials k < n. |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-4  | high     | With jtag_tck stopped, a synchronous TAP   | Asynchronous TAP reset. A level      | mbist, resets,       |
|       |          | reset left the start unknown. A reset of   | request that arms only after it is   | xcheck-top           |
|       |          | either side after a run flipped the start  | seen low, starts only on an idle     |                      |
|       |          | toggle and ran March C- again over loaded  | array and aborts when it falls. A    |                      |
|       |          | banks, and a start during a job corrupted  | sticky bit reports overwritten       |                      |
|       |          | its sum.                                   | banks.                               |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-5  | high     | With rst_n alone, a write to the queue     | The AXI port completes no handshake  | resets               |
|       |          | completed with OKAY and was lost in the    | until every tile has left reset, and |                      |
|       |          | sequencer's reset. With axi_rst_n alone, a | descriptors are copied into clk      |                      |
|       |          | running job's descriptor was cleared.      | registers when pushed.               |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-6  | high     | The synchronous reset never reached the    | Every clock-gate enable is forced by | xcheck-tile, xcheck- |
|       |          | clock-gated FMA stages, so their tags      | reset.                               | top, resets          |
|       |          | stayed unknown, and a term caught by a     |                                      |                      |
|       |          | reset mid-job later came out as a 17th     |                                      |                      |
|       |          | result.                                    |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-7  | high     | The link needed 300 + 60 + 650 ps plus 20  | A new split of the link budget with  | tile and array sign- |
|       |          | ps of skew, 1,030 ps against 1,027 ps, and | repeaters in the corridor            | off timing           |
|       |          | the tile 3 to tile 4 hop was 136 to 184 um | (specification, section 8.2), and    |                      |
|       |          | long.                                      | link pins in the southern third of   |                      |
|       |          |                                            | the edges, which shortens the        |                      |
|       |          |                                            | corridor hop.                        |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-8  | medium   | The source "last merged result" was stale  | Source removed and replaced by the   | contexts             |
|       |          | for a back-to-back job, whose first 14     | previous broadcast.                  |                      |
|       |          | terms saw the sum of the job before the    |                                      |                      |
|       |          | previous one.                              |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-9  | high     | With one sum per result beat, a covariance | Collect mode packs two sums per      | workload             |
|       |          | job filled the 16-beat buffer and the next | beat, and the buffer of 24 beats     |                      |
|       |          | job waited, giving 12.8 FMAs per cycle.    | holds three collect jobs.            |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-10 | medium   | The shortest link needs about 43 ps plus   | The tile's constraints put minimum   | array sign-off       |
|       |          | the flop's hold time at FF and offers 30   | delays on its west inputs and east   | timing (hold at FF,  |
|       |          | to 45 ps, and the channels cannot hold     | outputs, so the tile pads these      | capture and shift)   |
|       |          | buffers.                                   | paths.                               |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-11 | medium   | The top balanced tile clock pins rather    | The top's tree times each tile clock | array sign-off       |
|       |          | than tile registers. With about 100 ps of  | pin early by the tile's insertion    | timing, clock-top    |
|       |          | insertion inside the tile at FF, each      | delay from its timing views.         | (hold buffer count)  |
|       |          | south-edge input missed hold by about 80   |                                      |                      |
|       |          | ps.                                        |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-12 | medium   | The clk and axi_clk trees had no latency   | The axi_clk tree is built to clk's   | array sign-off       |
|       |          | relation, so an axi_clk flop at 60 ps      | latency at the control block, the    | timing (func and     |
|       |          | feeding a clk flop at 180 ps failed hold   | port skew is uncertainty between the | shift at FF), scan-  |
|       |          | at FF. A shift chain leaving axi_clk flops | clocks, and lockup latches sit where | top                  |
|       |          | had no lockup latch.                       | a chain enters and leaves axi_clk    |                      |
|       |          |                                            | flops.                               |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-13 | medium   | A load queued while a job waited for       | Entries run in queue order, bank     | ordering             |
|       |          | credits overwrote the job's bank. Stream   | beats are taken only for the entry   |                      |
|       |          | and bank beats shared the port without a   | at the head, and a tile write waits  |                      |
|       |          | tag, and a context write changed a running | until earlier jobs have issued their |                      |
|       |          | job.                                       | last term.                           |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-14 | medium   | A job's first terms read the previous      | Forward and previous-term sources    | contexts             |
|       |          | job's forward values, and tile 0's nbr_in  | give +0 for term 0, and tile 0's     |                      |
|       |          | was left open.                             | nbr_in is tied to zero.              |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-15 | medium   | The context index arrived with the data    | The issue stream reaches each tile   | contexts             |
|       |          | while the store is read a cycle ahead, so  | one cycle ahead of its operands,     |                      |
|       |          | the first term after a context change used | delay-matched along the spine.       |                      |
|       |          | the old context.                           |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-16 | medium   | A tile could not tell whether upstream     | chain_head input, tied high on tile  | short, workload      |
|       |          | words would come, which both the head tile | 0, and a last bit on the link.       |                      |
|       |          | and collect mode need.                     |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-17 | medium   | A one-cycle strobe across the AXI crossing | Writes cross as toggles or pointers, | axi                  |
|       |          | could push a job twice, and a one-cycle    | and events as sticky levels or       |                      |
|       |          | core event could be missed.                | counters.                            |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-18 | low      | Numeric details that show in the result    | Tininess after rounding, +0 as the   | fpspecial, unit      |
|       |          | bits were open: tininess, the first addend | first addend, and adder flags        | benches, model tests |
|       |          | and the flags of the merge and chain       | included.                            |                      |
|       |          | adders.                                    |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| DR-19 | low      | The reference cited for the interleaved    | RedMulE, Section 4.3 and Fig. 6d.    | text only            |
|       |          | accumulation named the wrong section.      |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| SR-1  | high     | Jobs spaced by their starts still let a    | Jobs are spaced by their last terms  | short                |
|       |          | 60-term job be followed by a 1-term job    | (JOB_GAP, specification, section     |                      |
|       |          | whose sums trail by one cycle, while tile  | 4.4). This supersedes the 40-cycle   |                      |
|       |          | 7 holds the long job's tile sum for about  | start rule of DR-2.                  |                      |
|       |          | 35 cycles, so that sum is overwritten.     |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| SR-2  | high     | A reset of one side of the clk to axi_clk  | A crossing is closed while either    | resets               |
|       |          | crossing cleared its toggle while the      | side is in reset, and on reopening   |                      |
|       |          | other side kept its copy, and on reopening | the receiver loads the sender's      |                      |
|       |          | the difference was taken as a write that   | value without acting on it.          |                      |
|       |          | pushed a stale descriptor.                 |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| SR-3  | high     | rst_n alone while a TILE window read       | No new AW, W or AR while the core or | resets, axi          |
|       |          | waited for cfg_rvalid dropped the read     | a tile is in reset. A cut-off access |                      |
|       |          | inside the tile, and the AXI read never    | is answered with SLVERR, and valid B |                      |
|       |          | completed.                                 | and R responses stay valid.          |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| SR-4  | high     | The complex covariance x * conj(y) needs   | Even and odd selects with negate     | workload,            |
|       |          | ac + bd and bc - ad, with lanes            | bits in each context, repeat         | beamforming,         |
|       |          | alternating by term and one product        | addressing and alternating broadcast | contexts             |
|       |          | negated, which one select per job cannot   | lanes.                               |                      |
|       |          | express.                                   |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| SR-5  | medium   | Flags were kept only as sticky bits per    | Each job's flags travel with its     | fpspecial            |
|       |          | tile, so with jobs back to back the host   | sums on chain_in_flags and           |                      |
|       |          | could not tell which job raised a flag.    | chain_out_flags, which are added to  |                      |
|       |          |                                            | the tile ports, and appear in reduce |                      |
|       |          |                                            | result beats. The tile's sticky      |                      |
|       |          |                                            | flags feed only TILE_FLAGS.          |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| MR-1  | low      | Sign-off mutant: the spine's centre valid  | None. No tile reads bcast_data in    | mutant-proofs        |
|       |          | line keeps its stage 1 through reset.      | that slot, and the spine with        |                      |
|       |          | After a reset that catches a term in that  | bcast_data seen only in the two      |                      |
|       |          | stage, bcast_data loads once more in a     | cycles after an issue is proved      |                      |
|       |          | slot that has no issue. Every testbench    | equal to the mutant. The RTL is      |                      |
|       |          | run passes with it.                        | unchanged.                           |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| MR-2  | low      | Sign-off mutant: the adder's normalizer    | None. The magnitude that reaches the | mutant-proofs        |
|       |          | counts one leading zero too few when no    | normalizer is either 0, which rounds |                      |
|       |          | bit above bit 1 is set. Every testbench    | to zero whatever the count, or has   |                      |
|       |          | run passes with it.                        | its leading one at bit 2 or above.   |                      |
|       |          |                                            | The adder is proved equal to the     |                      |
|       |          |                                            | mutant. The RTL is unchanged.        |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| MR-3  | low      | Sign-off mutant of the tile, drawn in tile | None. Tile 0 heads the chain and is  | mutant-proofs, tile- |
|       |          | 0: the merge lets other output go in the   | proved equal to the mutant. The tile | merge, tile-merge-   |
|       |          | second cycle of a chain add in flight.     | merge testbench drives one tile with | mutant               |
|       |          | Every array testbench run passes with it.  | chain_head at 0 and holds a job's    |                      |
|       |          |                                            | upstream word to the last cycle that |                      |
|       |          |                                            | the interface allows (section 7.3 of |                      |
|       |          |                                            | the interface). The mutant then      |                      |
|       |          |                                            | sends the next job's upstream word   |                      |
|       |          |                                            | ahead of the chain sum, and behind a |                      |
|       |          |                                            | stalled output it drops a chain sum. |                      |
|       |          |                                            | The RTL passes every case. In the    |                      |
|       |          |                                            | array an upstream word comes at      |                      |
|       |          |                                            | least 11 cycles earlier, so the      |                      |
|       |          |                                            | array testbench cannot show it. The  |                      |
|       |          |                                            | RTL is unchanged.                    |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| EM-1  | high     | The CPU's request was planned as a level   | The CPU's request is a command. A    | mbist_meet           |
|       |          | that the CPU raised and later lowered. A   | write of 1 sets a pending flag that  |                      |
|       |          | CPU restarted by a watchdog after its run, | starts one run, and MBIST_CONTROL    |                      |
|       |          | with axi_rst_n alone or no reset of the    | returns to 0 when that run           |                      |
|       |          | array, wrote 1 again on a level that had   | completes, aborts or is cancelled,   |                      |
|       |          | never fallen. The controller stayed        | so no write of 0 is needed between   |                      |
|       |          | disarmed and no run took place, so an      | start-ups.                           |                      |
|       |          | interrupt wait hung and a poll took the    |                                      |                      |
|       |          | old done and fail for the new result.      |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| EM-2  | medium   | After an earlier run (done 1, fail 0), the | MBIST_RESULT shows PENDING, and the  | mbist_cpu            |
|       |          | CPU wrote 1 while a 256-term job ran with  | start-up sequence clears BIST_DONE   |                      |
|       |          | three entries queued. A poll 20 cycles     | before the write of 1 and waits for  |                      |
|       |          | later, before the run could start, read    | PENDING 0, BUSY 0 and DONE 1         |                      |
|       |          | done 1 from the earlier run, and the CPU   | (section 7.4 of the integration      |                      |
|       |          | stopped waiting.                           | notes).                              |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| EM-3  | medium   | Nothing drives the TAP in the vehicle.     | Each request arms and aborts on its  | mbist_meet           |
|       |          | With jtag_tck stopped and jtag_trst_n      | own, and the run records its source, |                      |
|       |          | high, the TAP's request flop can power up  | so a TAP level at 1 neither blocks   |                      |
|       |          | at 1, so a request shared by both sources  | nor aborts a CPU run.                |                      |
|       |          | was 1 from the first cycle, never armed,   | MBIST_RESULT.TAP_REQUEST shows the   |                      |
|       |          | and the CPU's write started nothing.       | TAP's level, and jtag_trst_n must be |                      |
|       |          |                                            | asserted at power-up (section 3 of   |                      |
|       |          |                                            | the integration notes).              |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| EM-4  | low      | The start delay after a write to           | The start and done delays count from | mbist_cpu            |
|       |          | MBIST_CONTROL was not fixed while another  | the clk edge at which the write      |                      |
|       |          | access held the register block. A STATUS   | reaches the register block (section  |                      |
|       |          | read accepted first held the write back,   | 6.4 of the interface).               |                      |
|       |          | and a TILE window read for as long as its  |                                      |                      |
|       |          | round trip on the cfg bus.                 |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| PR-1  | high     | No configuration set a power window, so    | Every configuration sets the power   | R25                  |
|       |          | sign-off averaged the whole workload run,  | window to sustained_start_ns and     |                      |
|       |          | two thirds of which is bank loading,       | sustained_end_ns; the 1.2 databases  |                      |
|       |          | context writes, a reduction on an idle     | were measured again so, and the IR   |                      |
|       |          | array and idle cycles; the IR drop at 1.25 | drop judged at that power.           |                      |
|       |          | times the power was judged at that         |                                      |                      |
|       |          | average.                                   |                                      |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| PR-2  | high     | The tile's sign-off took its activity from | The tile's design files name         | R25                  |
|       |          | g_tile[0], whose chain logic is idle, and  | g_tile[7], the chain's tail; R25     |                      |
|       |          | the top counted eight tiles at that power. | gives tile 0 and tile 7 side by      |                      |
|       |          |                                            | side.                                |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| PR-3  | medium   | An RTL lever would fail the lock and the   | The RTL stays as locked; the RTL     | R25, R26; the lock   |
|       |          | ECO patch.                                 | cause that the breakdown found       | check of each        |
|       |          |                                            | (registers held by a multiplexer     | sign-off             |
|       |          |                                            | while clocked) is recorded with its  |                      |
|       |          |                                            | figure.                              |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| PR-4  | medium   | Both grades' whole runs, CI and release    | The grades run one after the other   | R29: grades one      |
|       |          | bars shared 48 GB, and the kernel stopped  | or under one lock around each        | after the other,     |
|       |          | two top-level sign-off sessions.           | top-level sign-off and flat timing   | 25.3 GB at most;     |
|       |          |                                            | session, with each step's peak       | release bars in      |
|       |          |                                            | memory recorded; at most three tops  | three queues         |
|       |          |                                            | at once in the release bars.         |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| PR-5  | medium   | Cutting hold buffers on the base could     | The flow's 10 ps hold margin stays;  | R25, R27             |
|       |          | leave the ECO top with a hold miss, as the | no attempt cut hold buffers (they    |                      |
|       |          | ECO stage repairs no hold.                 | draw 0.06 mW at the 900 MHz top,     |                      |
|       |          |                                            | R25).                                |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-1  | high     | Release 1.3 left the 900 MHz tops          | Synthesis' clock gates on the tile's | R32: 116.912 and     |
|       |          | unsigned: the release bars of R29 failed   | holding registers in both grades (96 | 116.925 mW; R33:     |
|       |          | cgra_array and cgra_array_eco on the power | gates, at most 32 registers a gate), | release bars PASS on |
|       |          | goal alone, 137.049 and 137.061 mW against | the outline sized again at 260 rows, | all six              |
|       |          | 128.214 and 128.225 mW.                    | and the goals as filed.              |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-2  | medium   | The 1,000 MHz top's own clock tree grew to | Traced to the tree's 30 ps skew      | R30; R32: 337        |
|       |          | 483 buffers against 288 (R27), 0.45 mW     | limit, which the part kept back for  | buffers at 1,000     |
|       |          | more, with no traced cause.                | the tiles' early pins took up whole. | MHz, 340 at 900 MHz  |
|       |          |                                            | The limit is a tenth of the period.  |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-3  | medium   | R26's gates raised the tile's hold buffers | Read in the timer (commit 65515d9):  | R32: 860 hold        |
|       |          | from 872 to 2,044.                         | scan shift hopping between the       | buffers at 900 MHz,  |
|       |          |                                            | branches of two gates, which part    | 790 at 1,000 MHz     |
|       |          |                                            | two levels below the root, gave      |                      |
|       |          |                                            | 1,003 of the 1,209 scan-input hold   |                      |
|       |          |                                            | misses. The chains take one gate's   |                      |
|       |          |                                            | registers in a row.                  |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-4  | high     | At about 345 um the grid script placed six | The columns and rows are those that  | R32: IR drop at 1.25 |
|       |          | bump columns, not seven, and every supply  | fit with a bump's margin at each     | times the power      |
|       |          | source of the four tops' configurations    | edge (7 x 4), and the sources are    | 2.15% at 900 MHz and |
|       |          | fell between straps.                       | written from the grid; make          | 2.40% at 1,000 MHz,  |
|       |          |                                            | power-sources checks them and        | under 3%             |
|       |          |                                            | rejects a moved point.               |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-5  | high     | A delay budget cannot hold the paths that  | No budget on those paths. The clock  | R30; R32: every lead |
|       |          | start at an SRAM, whose slack is set by    | stage holds each SRAM's lead at SS   | over its floor, SRAM |
|       |          | the SRAM's clock lead over its bank_word   | to at least its R29 floor, with a    | paths at 900 MHz     |
|       |          | registers.                                 | feeder that may climb up to nine     | +855.2 ps against    |
|       |          |                                            | levels.                              | +832.8 ps            |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-6  | medium   | An outline derived per run and per grade   | One even row count for both grades,  | R32: floorplan check |
|       |          | could differ between the grades and move   | 260, written into the tile's         | 61.3% at 900 MHz,    |
|       |          | the top, its bumps and its sources.        | floorplan script.                    | 62.1% at 1,000 MHz   |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+
| GT-7  | high     | Flat shift timing held scan_en at the      | scan_en held on the scan flops' SE   | R32: 38,390 register |
|       |          | port, and a clock gate whose test enable   | pins, gate enables held constant by  | clock pins timed in  |
|       |          | is held at 1 passes no rising edge in the  | the top taken off their nets, and    | every mode at both   |
|       |          | timer, so the registers behind every gate  | the session fails when a register    | corners; 28,624      |
|       |          | went untimed with no error.                | clock pin gets no edge; it is seen   | untimed at the port  |
|       |          |                                            | to fail with scan_en at the port.    |                      |
+-------+----------+--------------------------------------------+--------------------------------------+----------------------+

The review of the clock-gated tile also checked these points, which hold.
Eight tiles at about 8 mW bring the 900 MHz top some 10 mW under its goal,
which covers a rise of the top's own tree. A 260-row tile keeps the top
under its locked 77,000 um2, and the top's rows stay about a quarter used.
The gates add no flops, so the chains' balance and lockup latches are
unchanged, and gates on registers with a synchronous reset carry the reset
in their enable, which the equivalence proof and the four-state reset check
cover. The ECO finds its cells by query, and the top has no clock gates of
its own from synthesis.

The review of the release 1.2 change also checked these points, which hold.
MBIST_RESULT reads a consistent status, because done and fail change at one
clk edge. A write of 0 at the edge at which a CPU run would complete aborts it,
and one edge later finds it completed, so either outcome leaves a defined
status. A core reset in mid-run clears the request, the arming and the status.
Bit 3 of IRQ_STATUS and IRQ_ENABLE lies in byte 0, under the existing strobe
gating. The five added flops keep the 16 scan chains within 2% in length. A
write to MBIST_CONTROL and a PUSH cannot meet at one edge, because the register
block takes one access at a time. The mbist mode already times the BIST paths
at the core clock in both grades.


2 Closure findings
==================

Once the tile was signed off and the top had been through its first whole
sign-off run (R09), the layout, its constraints and its checks were read
again, and once more for the 1,000 MHz grade. Table 2 lists what was found
and what became of it.

Table 2. Closure findings

+-------+--------------------------------------------+--------------------------------------------+---------------+
| ID    | Finding                                    | Outcome                                    | Run           |
+=======+============================================+============================================+===============+
| CL-1  | The limits gained the outlines set at RTL  | Fixed. The limits are copied unchanged.    | R13           |
|       | freeze as goals on die_area_um2 (tile at   | The tile's die is 5,634 um2 and the top's  |               |
|       | most 5,700 um2, top at most 77,000 um2).   | 76,444 um2.                                |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-2  | Equivalence and the RTL check of the top   | Fixed. Each top chain starts with its      | R12, R13      |
|       | stopped at the 16 tile scan_in pins, which | tile's chain, wired from the port as in    |               |
|       | the stitch drove from lockup latches while | the RTL, and the top's share follows the   |               |
|       | the RTL wires them to the ports. The       | tile's own lockup latch. The two constant  |               |
|       | project's chain order, not the sign-off    | window-address registers were dropped from |               |
|       | command, caused it.                        | the RTL. equiv and rtl pass as full        |               |
|       |                                            | proofs, and the tool rows are gone.        |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-3  | The top carried 5,490 hold buffers, 23% of | Fixed at the causes. The chains are        | R12, R13      |
|       | its instances. Scan inputs across clock    | reordered after the tree by falling clock  |               |
|       | leaves and SRAM inputs clocked after their | arrival, and each SRAM is clocked ahead of |               |
|       | registers took most of them.               | its registers. 1,752 buffers remain, set   |               |
|       |                                            | by the AXI crossings' port skew and the    |               |
|       |                                            | load port's input budget. Flat hold at FF  |               |
|       |                                            | is +8.9 ps in every mode.                  |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-4  | mbist mode held its case analysis on a pin | Fixed. The run flag's register is found by | R13           |
|       | whose name synthesis made up.              | its RTL name (u_mbist.active), and the     |               |
|       |                                            | constraints stop unless exactly one        |               |
|       |                                            | register matches.                          |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-5  | Exceptions were not tabulated, and the     | Fixed. Specification, section 12, lists    | R12, R13      |
|       | multicycle path to scan_out outside shift  | every exception with its endpoints by      |               |
|       | rested on a written argument.              | mode, generated from the constraints. The  |               |
|       |                                            | multicycle is gone, since the chains now   |               |
|       |                                            | end in a top flop.                         |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-6  | Flat timing had never failed on a bad      | Fixed. Both fail on bad inputs, and the    | R11           |
|       | input, and three surviving mutants were    | mutants are proved equal where the design  |               |
|       | called unreachable without proof.          | reads them (MR-1 to MR-3).                 |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-7  | No whole make signoff had run from a clean | Fixed. One make signoff from a clean       | R13, R14      |
|       | checkout.                                  | checkout gave SIGNOFF PASS at both levels  |               |
|       |                                            | in 68 minutes, and the release bars pass.  |               |
|       |                                            | The tile view's hold at its scan_in pins   |               |
|       |                                            | is 0.9 ps past its own check and open.     |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-8  | The tile's timing view read up to 5.9 ps   | Fixed in the check. The flat session       | R15, R18, R19 |
|       | more hold slack than flat timing at the 16 | counted the top's port budgets from a tile |               |
|       | scan_in pins at SS, past the 5 ps that the | register, the view session from a top      |               |
|       | view check allows.                         | register, 6 ps apart. Both now count from  |               |
|       |                                            | the top's registers, as the top's sign-off |               |
|       |                                            | does, and the check fails if they differ.  |               |
|       |                                            | The view was within 0.3 ps.                |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-9  | Freeing SLVT for setup repair freed the    | Fixed. The common list is barred again     | R18, R19      |
|       | barred sizes and cells as well (R13's top  | whenever SLVT is freed, and the scan check |               |
|       | held SDFHx2 in SLVT, and the first 1,000   | follows delay buffers.                     |               |
|       | MHz top HB1xp67 and xp sizes), and the     |                                            |               |
|       | scan check did not follow chains through a |                                            |               |
|       | delay buffer.                              |                                            |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-10 | Sized from its netlist, the 1,000 MHz      | Fixed. The outline is frozen at 270 rows   | R16, R19      |
|       | tile's outline grew to 272 rows and 5,715  | for both grades. The 1,000 MHz tile is     |               |
|       | um2, over its 5,700 um2 bound and off the  | 62.6% full at the floorplan.               |               |
|       | top's floorplan.                           |                                            |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+
| CL-11 | 614 of the top's hold buffers padded the   | Fixed at the cause within what the budget  | R17, R18      |
|       | load port's inputs, whose capture          | allows. The three capture gates are        |               |
|       | registers were clocked after the mean      | clocked no later than the mean. 435        |               |
|       | arrival that the 0 ps minimum input delay  | buffers remain on the port at 900 MHz, set |               |
|       | counts from.                               | by the derate spread between the           |               |
|       |                                            | reference's early and the capture's late   |               |
|       |                                            | arrival. Earlier capture moved the buffers |               |
|       |                                            | to the next stage.                         |               |
+-------+--------------------------------------------+--------------------------------------------+---------------+


3 Runs named in the tables
==========================

Table 3 describes the runs that the last columns of Tables 1 and 2 name.

Table 3. Runs

======================================  ==========================================================================
Run                                     What it checks
======================================  ==========================================================================
testbench runs                          workload, beamforming, stalls, short, ordering, contexts, resets, mbist,
                                        axi and fpspecial, the runs of the top-level testbench, selected with
                                        +test=NAME, each checking every result beat it expects
unit benches                            the FMA and adder benches in tests/unit, on the vectors that the
                                        reference model writes
model tests                             the reference model's own tests in tests/model
xcheck-tile, xcheck-top                 four-state reset simulation of the netlist of each level
scan-top                                scan shift through every chain of the array's netlist
clock-top                               the top's clock tree and its hold buffers
tile and array sign-off timing          sign-off timing of each level in every mode at SS and FF, the array's
                                        with the routed tile's timing views
mutant-proofs                           proofs that each surviving mutant, in a copy of its module under
                                        tests/mutants, gives the same outputs as the RTL where they are read
mutant-proofs-negative                  the same proofs on a mutant that the adder shows and on the merge with
                                        chain_head free, each of which must end in a difference
tile-merge, tile-merge-mutant           the tile merge testbench on one tile with chain_head at 0, on the RTL and
                                        with the merge_quiet mutant, which it must reject
mbist_cpu, mbist_meet                   the two runs that the testbench patched for release 1.2 adds, selected
                                        with +test=NAME: mbist_cpu has the CPU's start-up sequence, BIST_DONE, a
                                        request behind running and queued jobs and the start and done delays at
                                        the ports; mbist_meet has the two requests meeting and requests across
                                        every reset. make eco-bench-rtl and eco-bench-netlist run both, each
                                        with a stuck SRAM bit too, on the patched RTL and the ECO's netlist
R15 to R32                              the run records in runs/
======================================  ==========================================================================

In the stalls run, a dropped load beat puts a bubble at each offset from 0 to 4
after the edge of the job's first stream beat, and a last case stalls on
credits.
