.. ============================================================================
.. design_review.rst  Review findings on the cluster architecture and fixes
.. ============================================================================

===========================
Norham-GEMM design review
===========================

1 Review
========

The architecture was reviewed against the requirements before design
work began. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock, reset and power plans, and the design's own hazards. Its budgets
were recomputed, and only faults shown by a failing case were reported
(R1 to R9). Later changes to the architecture were reviewed in the same way,
which gave cases C1 to C3, register map revision 1 gave C4, and the tile's
power recovery C5. C6 records the new layouts of release 2.0 in the same
form, C7 register map revision 2, and C8 and C9 the early pass and the
memories' check derate of release 2.2.

All seventeen findings were accepted, and their fixes are part of the
specification. The fix of R6 was replaced by that of C1, and the fix of R1
was amended by that of C2. A serious finding breaks the function or a target
in normal use, and a moderate one breaks it in a corner case or through an
estimate.

2 Findings
==========

The findings are listed in the following table. Numbers in parentheses in
the Fix column refer to sections of *Norham-GEMM cluster specification*. A
covering run marked planned does not exist yet. The figures name the make
target that gives them.

+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| Case | Failing case                             | Severity | Fix                                      | Covered by                     |
+======+==========================================+==========+==========================================+================================+
| R1   | Buffer halves were handed over at each   | Serious  | A half passes when its 64th word is      | Cluster bench, run depths:     |
|      | last flag. With 65-deep reductions,      |          | written, or early with a written last    | depths 1, 2, 3, 4, 63, 64, 65, |
|      | words 0 to 63 fill half 0 and word 64    |          | word only while no fill word is offered  | 257 and 4,096 checked, and     |
|      | passes half 1 holding one word, so the   |          | or in flight, so reductions pack across  | tiles busy in each             |
|      | fill side owns no half until half 0      |          | halves. Last flags are mirrored in a     | steady-state cycle at 65 and   |
|      | returns. 65 k-steps take about 130       |          | 128-bit vector beside the sequencer, and | 257.                           |
|      | cycles (50%), and 257-deep reductions    |          | both sides foresee the handover one      |                                |
|      | reach 79%.                               |          | cycle ahead (4.2, 5.2).                  |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R2   | Peak workload of 32-deep reductions.     | Serious  | The peak workload uses 40-deep           | Cluster bench, run workload    |
|      | Each drain writes all eight stores for 4 |          | reductions with the handover of R1, and  | (tile_busy_pct), whose         |
|      | cycles, writes win, and the reader needs |          | its run fails below 100% tiles busy      | activity feeds power and IR at |
|      | 32 more cycles, so a reduction takes 36  |          | (5.1, 5.3).                              | both levels.                   |
|      | cycles. The tiles then run 89% of        |          |                                          |                                |
|      | cycles, and power and IR would be        |          |                                          |                                |
|      | measured about 11% below the peak.       |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R3   | After an odd number of APB accesses,     | Serious  | Neither side of the handshake is reset   | Cluster bench, runs core_reset |
|      | rst_n alone cleared the core's           |          | into a state that the other reads as a   | and apb_reset: each reset      |
|      | acknowledge toggle. The bridge saw it    |          | toggle. ack and the response registers   | alone in each APB phase, and   |
|      | change and counted it, an access could   |          | have no reset, the core answers a        | an access in the first cycle   |
|      | end with stale read data and no error,   |          | request with an error while in reset,    | after it. Run reset_min.       |
|      | and after release the core replayed the  |          | and it realigns ack to req while the APB |                                |
|      | last held write. Each later access was   |          | side is in reset (6.4, 6.5).             |                                |
|      | then off by one.                         |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R4   | About 25 mW over a 62 x 124 um tile is   | Serious  | The drop at peak is shared as 1.9% for   | Whole sign-off runs of the     |
|      | 3.25 W/mm2. Scaling a bump-fed ASAP7     |          | the top and 0.5% for the tile (3% at     | release 2.0 build: drop of the |
|      | case (1.3% at 1.6 W/mm2) gives about     |          | 1.25 times the peak). The top mesh is    | tile 0.270%, of the top 1.472% |
|      | 2.6% for the top alone, above the top's  |          | sized by a trial drop run at the worst   | VDD and 1.547% VSS at peak,    |
|      | earlier share of 1.8%. At the worst      |          | bump offset before the floorplan is      | the buffers at their kit power |
|      | placement one same-rail bump feeds a     |          | fixed, and its M7 straps cross each      | (estimates), within the        |
|      | whole tile.                              |          | tile's M6 pin straps every few microns   | project's 1.70%. make          |
|      |                                          |          | (9.3). M8 and M9 stand at the density    | ir-origin-sweep at 32 bump     |
|      |                                          |          | that the wide-strap spacing rule allows, | origins and make ir-placements |
|      |                                          |          | and M9 runs to the die's north and south | at each placement, which make  |
|      |                                          |          | edges (9.1).                             | signoff runs.                  |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R5   | A handover or credit bubble inside a     | Moderate | A bank changes only in a cycle whose     | Cluster bench, run bubbles:    |
|      | 256-deep reduction. With the rule of     |          | product carries a set valid bit, which   | random gaps inside reductions  |
|      | loading on op_first and adding           |          | travels beside it from op_valid (3.1).   | and random res_ready. Tile     |
|      | otherwise, and gated operand registers   |          |                                          | bench, run gaps: op_valid low  |
|      | holding the last k-step, the bank adds   |          |                                          | in random cycles.              |
|      | that product again.                      |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R6   | rst_n falls 80 ps before a clk edge. The | Moderate | The first fix, gating fill_ready and     | Cluster bench, runs core_reset |
|      | synchronous reset reaches the fill_ready |          | res_valid with the asynchronously        | and reset_min.                 |
|      | register one edge late, so a fill        |          | asserted reset, was replaced by that of  |                                |
|      | transfer completes whose word is then    |          | C1. Transfers at the first two edges     |                                |
|      | cleared, and res_valid keeps offering    |          | after rst_n falls complete and their     |                                |
|      | data.                                    |          | words are discarded, and none completes  |                                |
|      |                                          |          | from the third edge (6.2).               |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R7   | Both resets from a random start. The     | Moderate | Each clock-gated register with a reset   | Cluster bench, run reset_min.  |
|      | output FIFO's pointer bank is gated by   |          | value takes the reset into its gate's    | Sign-off gate-level runs from  |
|      | its push enable, gets no edge during     |          | enable (6.1, 7.1).                       | random starts. Four-state      |
|      | reset and keeps its random value, so     |          |                                          | simulation after reset (make   |
|      | res_valid rises on garbage after release |          |                                          | reset-x-gemm_cluster), and the |
|      | and the four-state simulation shows X.   |          |                                          | control test's four-state run  |
|      |                                          |          |                                          | (make four-state-control),     |
|      |                                          |          |                                          | which passes at seeds 1 to 16. |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R8   | The tile outline was sized at pre-layout | Moderate | Utilization is measured on the final     | Routed utilization of the      |
|      | area: 5,200 um2 of synthesized cells at  |          | routed layout, and each outline is       | release 2.0 build's tile       |
|      | 68% gives 7,647 um2. Scan flops add      |          | derived from the trial placement and     | (68.49%) and cluster (64.20%)  |
|      | about 440 um2 and layout another 8 to    |          | fixed at RTL freeze. The first outlines  | in make layout-figures. The    |
|      | 24%, so the routed tile would read about |          | are about 66 x 132 um for the tile and   | floorplan check in CI          |
|      | 80 to 92%.                               |          | 620 x 240 um for the top (8.5).          | (placed-LEVEL).                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| R9   | Over 16 reductions of depth 256, counted | Moderate | k256_mac_pct counts from the first       | Cluster bench, run k256, and   |
|      | from the first fill word to the last     |          | issued k-step to the last, over 32       | the goal on bench_k256_mac_pct |
|      | result word, the start-up of about 66    |          | reductions, with the start-up and drain  | in the top's sign-off limits.  |
|      | cycles and the drain of about 50 bring   |          | printed beside it (5.3).                 |                                |
|      | k256_mac_pct close to the 95% limit.     |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C1   | The asynchronously asserted port gates   | Serious  | Assertion of the core reset is           | Cluster bench, runs core_reset |
|      | of R6 drop fill_ready or res_valid       |          | synchronized as well as its release. The | and reset_min.                 |
|      | inside the network's setup window when   |          | port registers are cleared by the        |                                |
|      | rst_n falls just before a clk edge, so   |          | synchronized reset, which also holds     |                                |
|      | the network's flops can go metastable.   |          | them at 0 from the edge at which it      |                                |
|      |                                          |          | asserts, and no asynchronous gate        |                                |
|      |                                          |          | remains. No transfer completes from the  |                                |
|      |                                          |          | third edge after rst_n falls (6.2).      |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C2   | With both halves empty, a one-deep       | Serious  | A half passes only once its 64th word,   | Cluster bench, run depths:     |
|      | reduction followed by idle cycles passes |          | or its word with the last flag, has been | depth 1 followed by idle       |
|      | its half early at acceptance, and the    |          | written into the macros, and early only  | cycles, and a directed check   |
|      | sequencer can read word 0 at the edge    |          | while no fill word is offered or in      | in that run.                   |
|      | that writes it, which returns stale      |          | flight. The macro reads a word at least  |                                |
|      | data.                                    |          | one edge after the edge that writes it   |                                |
|      |                                          |          | (4.2).                                   |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C3   | The words after the 4,096th of an        | Moderate | The 4,096th k-step is issued with        | Cluster bench, run depths:     |
|      | over-long reduction had no defined       |          | op_last and ERROR.DEPTH is set. The      | depth 4,097, then ERROR.DEPTH  |
|      | outcome, so later results could be       |          | later words, up to and including the one | cleared by a write of 1.       |
|      | misaligned.                              |          | with the last flag, are read out of the  |                                |
|      |                                          |          | buffer and discarded, so each last flag  |                                |
|      |                                          |          | yields one result block (4.3).           |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C4   | Register map revision 1 as an ECO on     | Serious  | The flags are formed from copies of the  | make check: the proof of the   |
|      | release 1.2's routed cluster. With the   |          | port registers (fill_ready_copy,         | patch against the changed RTL  |
|      | stall flags tapped at the ports' ready   |          | offer_q, out_valid_copy_q), so no port   | (equiv-revision1_patch) and    |
|      | and valid registers, fill_valid to       |          | path gains load, and reach the counters  | its fault run, and the cluster |
|      | fill_ready_q, the cluster's slowest path |          | two edges after the ports sample, the    | bench on the changed RTL, both |
|      | at +2.3 ps, lost 15 ps and missed the    |          | result flag through a relay register.    | counters read against the      |
|      | clock (layout trial). A 32-bit           |          | res_ready feeds its flag through one     | model. Flow slack +0.7 ps at   |
|      | incrementer placed in the free sites     |          | buffer of the ECO's own. Each counter    | SS. Sign-off of                |
|      | around the register file missed by 15 to |          | steps in four 8-bit segments, each of    | gemm_cluster-revision1 at      |
|      | 60 ps.                                   |          | which registers that it holds all ones   | d63915f: PASS, setup +4.3 ps,  |
|      |                                          |          | (4.8).                                   | hold +3.5 ps.                  |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C5   | A new tile netlist under the held        | Serious  | Every signal pin is placed from release  | make budgets-check, which      |
|      | cluster layout (power recovery). Its     |          | 1.3's abstract. Each port's layout       | writes the budgets again from  |
|      | port paths, placed anew, moved the       |          | budget lets it lose no more than the     | both layouts; the cluster's    |
|      | tile's timing arcs by up to 80 ps, and   |          | cluster's least slack at that pin, less  | sign-off with the recovered    |
|      | the cluster's setup into the tiles       |          | 8 ps, and is never looser than the       | views (setup +4.3 ps, hold     |
|      | failed at SS (scan_in, -13.5 ps). A      |          | common one. A trim stage picks the       | +3.5 ps) and own flat timing   |
|      | tile clock arrival off by 1 ps at SS     |          | threshold flavor of the tree's upper     | (setup +1.9 ps SS, hold +3.8   |
|      | moves the flat check's port reference    |          | levels to hold the mean arrival at       | ps FF). Sign-off of gemm_tile: |
|      | past the cluster's thinnest port paths   |          | release 1.3's (9.5).                     | PASS, 22.87 mW.                |
|      | (+0.65 and +1.68 ps).                    |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C6   | Release 1.4's tile read 61.49% routed on | Moderate | Release 2.0 sizes the tile from routed   | Clean-checkout make signoff of |
|      | an outline sized for release 1.3's       |          | cells at 68% and the cluster from the    | commit cbcfe79: SIGNOFF PASS   |
|      | cells, against the 68% target. A change  |          | tile's abstract at 64%, and lays out the | at the tile (27 passed) and    |
|      | on the held cluster had to add cells:    |          | cluster again from the RTL of record and | the cluster (30 passed), setup |
|      | release 1.3's ECO replaced the fill of   |          | the tile to its own budgets (8.5, 8.7).  | +19.8 ps SS, hold +12.8 ps FF; |
|      | most of the die, and three new clock     |          | Spare groups at both levels serve        | signoff run --release passes   |
|      | gates on one leaf took the worst hold at |          | metal-only changes (8.6). An ECO removes | at both. Flat timing +8.2 /    |
|      | FF to +3.5 ps at sign-off. Without a     |          | fill only under its new cells and puts   | +8.1 ps. Layout figures: tile  |
|      | synchronizer of presetn in clk, the      |          | no two new clock gates on one leaf       | 68.49%, cluster 64.20%.        |
|      | four-state run of the control test       |          | (*Norham-GEMM cluster integration*,      | spares-check: worst 31.30 um   |
|      | failed after power-up at 9 of seeds 1 to |          | 3.3). presetn is synchronized into clk   | against 50 um.                 |
|      | 16 (at seed 8, unknown accesses wrote    |          | (4.8, 6.4).                              | four-state-control: seeds 1 to |
|      | CTRL, the counters and SCRATCH).         |          |                                          | 16 pass, and its fault run     |
|      |                                          |          |                                          | fails. Bump sweeps at both     |
|      |                                          |          |                                          | memory counts: 0 of 32 origins |
|      |                                          |          |                                          | over. View check 64 of 64.     |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C7   | Register map revision 2's FILL_HOLD      | Serious  | The port register empties when           | Cluster bench run fill_hold    |
|      | clears fill_ready_q by force, which      |          | fill_ready_q is 0 and the stage          | (seed 10, and 1 to 4): drain   |
|      | breaks the rule that fill_ready_q at 0   |          | advances, and fill_ready_d counts it     | cases with the last word one   |
|      | keeps the port register's word. A word   |          | full for that edge. The stall flag reads | edge before, at and after the  |
|      | in the port register while the stage     |          | fill_ready_q and a copy of every offer.  | write; each fault is caught by |
|      | advanced was written at every edge of    |          | The early pass takes only offers made    | it. The run at gate level on   |
|      | the hold (one word at buffer addresses   |          | while the port is open (4.9).            | the ECO's netlist passes, and  |
|      | 95, 96, 97 and on in a trace), and a     |          |                                          | fails on the table with one    |
|      | refused offer held back the early pass,  |          |                                          | spare input on its tie net.    |
|      | so a finished reduction never drained    |          |                                          | Clean-checkout make signoff of |
|      | under the hold.                          |          |                                          | 8b66b88 resumed at 9f893a8:    |
|      |                                          |          |                                          | SIGNOFF PASS at the cluster    |
|      |                                          |          |                                          | (30 passed, frozen among       |
|      |                                          |          |                                          | them).                         |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C8   | A half passed early only when its newest | Serious  | The fill side holds the last flag for    | Cluster bench runs depths      |
|      | written word carried the last flag. With |          | its current half, set by a write with    | (seed 3) and fill_hold (seed   |
|      | reduction X followed by one to three     |          | the flag and cleared when it leaves the  | 10): X of depth 1, 4, 40 and   |
|      | words of the next reduction Y in X's     |          | half by a full or an early pass. Y's     | 65 followed by one to three    |
|      | half and no further offer, X's block     |          | words pass with X's half and are issued  | words of Y, without and under  |
|      | never left (3,000 edges) and STATUS.IDLE |          | (4.2).                                   | the hold; both fail on the old |
|      | stayed 0; under FILL_HOLD the drain      |          |                                          | RTL in all 12 cases each.      |
|      | never ended.                             |          |                                          |                                |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
| C9   | The SDC derated the memories with        | Moderate | -cell_check derates of 1.10 (late for    | The layout's timer reads 55.00 |
|      | -cell_delay alone, which leaves their    |          | setup, early for hold) on the memory     | ps of library hold at a        |
|      | setup and hold checks at the Liberty's   |          | cells beside the delay derates (10.3).   | store's addr_in pin; the       |
|      | 50 ps, 5 ps under the 55 ps of section   |          | The cluster is laid out again with them. | cluster sign-off's slack check |
|      | 10.3. Every macro input was repaired and |          |                                          | times every memory input with  |
|      | signed off against 50 ps.                |          |                                          | the same SDC.                  |
+------+------------------------------------------+----------+------------------------------------------+--------------------------------+
