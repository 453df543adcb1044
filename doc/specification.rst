.. ============================================================================
.. specification.rst  Design, floorplan, clocking and targets of the cluster
.. ============================================================================

==================================
Norham-GEMM cluster specification
==================================

1 Design
========

The Norham-GEMM cluster forms the integer products of FP64 matrix
multiplication emulated with INT8 slices. Each operand reaches the cluster as
a pair of signed 8-bit slices, high and low. Karatsuba's method replaces the
four slice products of a pair with three, so each cell holds three
multipliers where a direct product would need four.

The cluster is built in ASAP7 for a core clock of 680 ps (1.47 GHz) at SS,
0.63 V and 100 C, and has two levels. The top, gemm_cluster, holds eight
copies of one hardened, logic-only tile, gemm_tile, standing in a row. Around
them it holds the fill port and slice-sum unit, 18 operand buffer macros,
8 partial-product store macros, the result port, the sequencer and the APB
register file. Each tile is an output-stationary array of 4 rows by 4
columns.

At each k-step all eight tiles receive the same four A elements, one per
row, and each tile receives its own four B elements, one per column. A
reduction therefore yields a block of 4 x 32 results, and the cluster performs
128 slice-pair multiply-accumulates per cycle. Ports, word formats and
registers are specified in *Norham-GEMM cluster interface*, and are not
repeated here.

The cluster implements register map revision 2, whose registers include two
counters of port stalls (section 4.8) and a hold of the fill port (section
4.9). Release 2.2 lays out the cluster from this RTL and uses none of its
spare cells, which are kept for later metal-only changes (section 8.6).
Its tile is the tile of release 2.0.

The main figures are listed in the following table.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Core clock (clk)                    680 ps at SS, 0.63 V, 100 C
APB clock (pclk)                    10 ns, asynchronous to clk
Tiles                               8, each 4 rows by COLUMNS columns
COLUMNS                             4 (accepted range 2 to 4)
Multiply-accumulates per cycle      128 slice pairs
Reduction depth                     1 to 4,096 k-steps
Operand buffer                      18 macros, 128 words of 1,152 bits
Partial-product stores              8 macros, 64 words of 256 bits each
Tile latency                        8 cycles (limit 10)
==================================  ==========================================

The names in the following table are fixed, because the locked sign-off
limits, the constraints and the scripts refer to them.

==================================  ==========================================
Item                                Name
==================================  ==========================================
Top level and module                gemm_cluster
Tile level and module               gemm_tile
Clocks                              clk (core), pclk (APB)
Resets, active low                  rst_n (core), presetn (APB)
Modes                               func, shift
Sizing parameter                    COLUMNS
Operand buffer macro                fakeregfile_128x64, 8.36 x 33.6 um
Partial-product store macro         fakeram7_64x256, 33.25 x 46.8 um
Clock gate wrapper                  clock_gate, on kit cell ICGx2_ASAP7_75t_R
Synchronizer                        synchronizer, STAGES = 2, no reset
==================================  ==========================================

2 Arithmetic
============

2.1 Slices and products
-----------------------

An operand x is held as two signed 8-bit slices with
``x = x_h * 2^7 + x_l``. For operands a and b a cell forms three products::

    H = a_h * b_h
    L = a_l * b_l
    S = (a_h + a_l) * (b_h + b_l)

and the full product follows as::

    a * b = H * 2^14 + (S - H - L) * 2^7 + L

The recombination is linear, so H, L and S are accumulated separately over
the whole reduction and recombined once at its end.

2.2 Element packing
-------------------

In the fill word an element is 16 bits, with the low slice in bits [15:8]
and the high slice in bits [7:0]. The slice-sum unit adds the two
sign-extended slices into a 9-bit sum in the range -256 to 254. From the
buffer onwards an element is 25 bits wide and packed as
``{sum[8:0], high[7:0], low[7:0]}``. Element r of op_a occupies
``op_a[25r+24:25r]`` and element c of op_b occupies ``op_b[25c+24:25c]``.

2.3 Widths
----------

The widths follow from the deepest reduction, 4,096 = 2^12 k-steps, as the
following table derives.

==========================  ============  =============  ===================
Quantity                    Per k-step    Per reduction  Held in
==========================  ============  =============  ===================
H, L                        2^14          2^26           32-bit bank
S                           2^16          2^28           32-bit bank
M = S - H - L               2^15          2^27           48-bit lane
R (the product sum)         below 2^29    below 2^41     48-bit lane, 64 in store
==========================  ============  =============  ===================

The bounds are magnitudes. A 32-bit bank leaves three bits of headroom over
the largest sum S. R fits 42 signed bits, so the 48-bit lane result is exact
and the lane may compute modulo 2^48. Results are sign-extended to 64 bits in
the stores.

3 Tile
======

3.1 Cells and banks
-------------------

The tile holds 16 cells, four lanes and the operand distribution. A cell
contains two signed 8 x 8 multipliers (H and L), one signed 9 x 9 multiplier
(S) and three 32-bit accumulator banks. Each multiplier forms its product in
one cycle, from the partial products through their reduction and the final
addition. Up to release 1.3 each multiplier was split over two stages, with a
carry-save register after the reduction. Those 1,360 flops were the tile's
largest group of registers clocked at every edge, and they were removed for
power in release 1.4 (section 9.5).

A valid bit travels beside each product from op_valid. A bank changes only in
a cycle whose product carries a set valid bit. It then loads the
sign-extended product if the k-step carried op_first, and adds it otherwise.
A bubble therefore leaves the banks unchanged, even when gated operand
registers still hold the previous k-step. The accumulate loop is one 32-bit
addition and a select, closed in one cycle.

3.2 Column stagger and drain
----------------------------

The operands of column c, with their valid, first and last bits, are delayed
by c cycles in the south strip, so each column completes a reduction one
cycle after the column to its west. Column c is drained in the cycle after its
last accumulate, through a COLUMNS:1 select in each row. At the same edge the
first product of the next reduction may load the same banks, so the drain
needs no shadow banks and costs no cycles.

This holds only while k-steps with op_last are at least COLUMNS cycles apart,
because closer spacing would present two columns to a lane in one cycle. The
sequencer keeps this spacing (section 4.3).

3.3 Recombination lanes
-----------------------

Each of the four lanes serves one row. Lane r takes row r's three banks of the
drained column, forms M = S - H - L, then forms
``R = (H << 14) + (M << 7) + L`` in 48 bits, holds R for one cycle in a delay
register and registers it at the north edge. The delay register takes the
cycle that the multipliers gave up, so the latency stays 8 cycles. It is
clocked only while the lane drains. The four rows of one column leave together on pp_data with pp_valid,
columns 0 to COLUMNS-1 on consecutive cycles.

3.4 Pipeline and latency
------------------------

The pipeline of column 0 is listed in the following table. Edge E0 registers a
reduction's last k-step at the tile's inputs, and column c runs c edges later
from E2 onwards.

=====  ==========================================  ===========================
Edge   Register                                    Logic ahead of it
=====  ==========================================  ===========================
E0     South input registers (op_*)                Input buffers
E1     Row and column distribution registers       Fan-out to rows, stagger
E2     Products H, L, S                            Partial products, reduction
                                                   and final addition
E3     Banks hold the final sums                   32-bit add and select
E4     Lane input                                  Column select, climb north
E5     M                                           Three-input subtraction
E6     R                                           48-bit three-input add
E7     Delayed R                                   None
E8     North output registers (pp_*)               Wire to the pins
=====  ==========================================  ===========================

The first result leaves 8 cycles after E0, against the specification's limit
of 10. The two spare cycles are kept for fixes that placed timing may ask for,
such as a register halfway up the drain or a split of the 48-bit add. Up to
release 1.3, E2 held the multipliers' carry-save register, E3 the products,
and R went from E7 straight to the north output registers.

4 Top
=====

4.1 Fill port and slice sums
----------------------------

A fill word carries one k-step for the whole cluster in ten 64-bit lanes,
laid out as the interface's section 3 defines. A word is accepted at an edge
at which fill_valid and fill_ready are both 1, into the port register at the
south edge. The slice-sum unit forms the 36 sums (4 for A and 32 for B)
between the port register and the write register, and the buffer macros
write the word at the following edge. A word accepted at edge n is thus
written at edge n + 2. The last bit travels with the word, and the other bits
of lane 9 are ignored.

fill_ready is driven from a register, through the reset gate of section 6.2,
and is computed one cycle ahead from the buffer ownership that the next cycle
will have. The fill hold also clears that register (section 4.9).

4.2 Operand buffer
------------------

The 18 two-port macros (fakeregfile_128x64, with both clock pins on clk) act
as one buffer of 128 words by 1,152 bits, written at one address and read at
one address across all macros. Each macro word holds two 25-bit elements, as
the following table shows.

=================  =======  =================================================
Macro              Count    Contents of a word
=================  =======  =================================================
A, first           1        A rows 0 and 1, and the last flag in a spare bit
A, second          1        A rows 2 and 3
B, first of t      8        Columns 0 and 1 of tile t
B, second of t     8        Columns 2 and 3 of tile t
=================  =======  =================================================

Addresses 0 to 63 form half 0 and addresses 64 to 127 form half 1. A half is
owned either by the fill side, which writes it, or by the sequencer, which
reads it. After reset both halves belong to the fill side, which writes from
address 0. Ownership moves by these rules:

- A half passes to the sequencer at the edge that writes its 64th word into
  the macros. Acceptance of the word is not enough.
- A half also passes early when it holds a written word with the last flag,
  wherever that word lies, no fill word is offered and no accepted word is
  still in the fill pipeline. The fill side then continues at the first
  address of the other half, and the unused addresses of the passed half
  are skipped. Words of the next reduction written behind the last flag
  pass with the half, and the sequencer goes on with that reduction in the
  other half. An offer that the fill hold refuses does not count (section
  4.9).
- A half returns to the fill side at the edge at which the sequencer issues
  the read of the last written word in it. A read is issued at the edge that
  registers its address, and the macro performs it at the next edge.
- The sequencer takes the halves in the order in which they passed, and reads
  each from its first address to its last written word.

Two rules follow for each address. A word is read by the macro at least one
edge after the edge that writes it, and a word is written only after the word
that it replaces has been read. An early pass needs the fill side to be idle,
because passing a half at each last flag would cost a half per reduction and
halve the rate of 65-deep reductions (design review, R1). It needs the
half's newest word to have been written, because otherwise the sequencer
could read that word at the edge that writes it (design review, C2).

A copy of each word's last flag is kept in a 128-bit register vector beside
the sequencer, written together with the word. The sequencer reads the vector
to know where each reduction ends before it issues the reads, which the
op_last spacing and the depth cut both need.

4.3 Sequencer
-------------

The sequencer issues at most one word per cycle from the halves it owns and
sends it to the tiles as one k-step, with op_first on the first k-step of a
reduction and op_last on its last. It inserts a bubble (op_valid = 0) under
the conditions in the following table, and the word waits.

===================================================================  =============================
Condition                                                            Reason
===================================================================  =============================
No owned half holds an unread word                                   Buffer empty or still filling
Word carries last, previous op_last fewer than COLUMNS cycles ago    Drain spacing (section 3.2)
Word starts a reduction, a store has fewer than COLUMNS free words   A drain cannot wait     
CTRL.RUN is 0                                                        Stopped by software
===================================================================  =============================

Before it issues a reduction's first k-step, the sequencer reserves COLUMNS
words in each store, and the result reader frees them as it reads. A store
of 64 words therefore holds the results of 16 reductions.

A reduction longer than 4,096 k-steps is cut. The sequencer counts the
k-steps of the current reduction. If the 4,096th does not carry the last flag,
it is issued with op_last all the same, and ERROR.DEPTH is set. The later
words, up to and including the next one with the last flag, are read out of
the buffer and discarded without being issued, one per cycle. The word after
that starts the next reduction. Each last flag thus yields one result block
(design review, C3).

4.4 Operand broadcast
---------------------

Each macro's read data is registered beside the macro. The A lanes run from
the middle of the south band to a register under each tile, about 310 um to
the outermost tiles, which placed timing showed to be too far for one cycle.
They therefore pass a broadcast register on the way, one copy for each pair
of tiles, placed between the middle and the pair. Each tile's B lanes pass a
delay register beside their macros and then run to the register under that
tile. The control bits travel with the A lanes and are registered beside
each broadcast copy and again under each tile, so every gate enable comes
from a register next to its gate. All tiles receive a k-step at the same
edge, with op_valid, op_first and op_last beside it, four edges after the
edge that issues its read.

4.5 Stores and result reader
----------------------------

Each tile's pp_valid and pp_data are registered in the north band and written
into that tile's store (fakeram7_64x256, single-port), each 48-bit result
sign-extended to 64 bits. The eight stores are written in lockstep at one
address, one word per column, on COLUMNS consecutive cycles per reduction.

The result reader sends each block in the fixed order of the interface's
section 4 (tile 0 to 7, and within a tile column 0 to COLUMNS-1), one read
per cycle. Writes win at a store. A read that meets a write is not performed
and is retried in the next cycle. Because the stores are written in lockstep,
each drain holds the reader for COLUMNS cycles. Read data is registered beside
each store and merged toward the middle of the north edge by a pipelined
selection.

4.6 Output FIFO and result port
-------------------------------

A small output FIFO drives res_valid from a register and res_data from two
port registers through a 2:1 select, whose select line is itself a register
that toggles at each transfer. The port register that a transfer empties is
refilled from the FIFO at the next edge, while the other one is on the port,
so res_ready reaches only a few flops and no register bank's enable. The
reader issues a read only against a reserved slot (six, counting both port
registers), so the FIFO cannot overflow and the reader can stop in any
cycle. The slots cover the loop from a read's issue to its transfer, so that
the reader can issue one read per cycle while res_ready is 1. An offered word
stays on the port until it is accepted.

4.7 Register file and APB bridge
--------------------------------

The register file, specified in the interface's section 5, lies in the clk
domain at the west end of the south band, beside the APB bridge. The bridge
lies in the pclk domain and passes each access to the register file through
the handshake of section 6.4. The register file also holds FILL_HOLD, which
reaches the fill port as section 4.9 describes.

4.8 Stall counters
------------------

Register map revision 1 adds FILL_STALLS and RESULT_STALLS, which count the
edges at which a port offers a word that the other side refuses, and sets
ID.REVISION to 1 (*Norham-GEMM cluster interface*, section 5.2). Each port's
stall is registered as a one-bit flag near the port and carried to the
register file through registers, where it is counted. No pin is added or
moved.

The result flag is formed from a copy of the result port's valid register, so
that it adds no load to the path that drives res_valid. The fill flag reads
fill_ready_q itself, because the fill hold can clear fill_ready_q while the
port register empties (section 4.9). It takes fill_valid from valid_q, a
register beside the port that takes every offer, because offer_q, the port
register's copy of fill_valid, leaves out the offers that the hold refuses.
In the cluster's sign-off run on the release 2.2 build, the worst setup slack
at SS from fill_valid is 71.8 ps into fill_ready_q and 73.1 ps into
port_valid_q, and the fill_ready pin's own path has 179.6 ps. The registers
that form and carry the flags are listed in the following table.

=====================  ======================  ===========================================
Register               Module                  Next state
=====================  ======================  ===========================================
valid_q                cluster_buffer_control  fill_valid, and 0 in the buffer control's
                                               reset
fill_ready_seen_q      gemm_cluster            fill_ready_q
fill_stall_q           gemm_cluster            valid_q (output fill_offer_q) and not
                                               fill_ready_seen_q
out_valid_copy_q       cluster_result_fifo     out_valid_q formed again from the FIFO's
                                               registers and res_ready
result_stall_q         gemm_cluster            out_valid_copy_q and not res_ready
result_stall_relay_q   gemm_cluster            result_stall_q
=====================  ======================  ===========================================

fill_ready_seen_q holds the fill_ready that the port sampled at the last
edge, less the port's reset gate, and fill_stall_q is formed one edge after
the port samples. The result flag is formed at the edge at which the port
samples, and passes the relay register because its wire to the register
file is about twice as long (section 8.2). Both flags therefore reach the
counters two edges after the port samples (*Norham-GEMM cluster
interface*, section 5.2). out_valid_copy_q leaves out the result port's
reset synchronizer, and differs from out_valid_q only at the edges at
which the cluster enters reset.

While the hold closes the fill port, fill_ready_q is 0, so every edge at
which fill_valid is 1 sets the fill flag. A hold set at edge E and cleared
at edge F thus adds a stall for each offer at edges E+3 to F+2, counted two
edges later like any other.

Stalls at the two edges before the register file carries out accesses
again after a core reset are not counted, because the fill port's registers
are still in reset there and res_valid is 0 while the result port is
closed. Where the reset synchronizers resolve an edge apart, a stall at the
edge at which the fill port opens may be left out, as the interface allows.

Each counter (cluster_event_counter) holds 32 bits in four segments of 8
bits. A segment steps when the flag is counted and every segment below it
holds all ones, and each segment registers that it holds all ones with its
own step, so no edge waits on a carry through 32 bits. The longest path of
a counter is then an 8-bit increment and the AND of the lower segments'
flags. The segments were chosen when the counters had to fit the free
sites around the register file of release 1.2's routed cluster, beside
logic that stayed where release 1.2 had put it.
Each segment is a clock-gated bank with reset (cluster_gated_bank_reset),
enabled by its step or by CLEAR. Nothing reads the top segment's full
flag, which synthesis removes, so each counter has 35 flops and 4 clock
gates.

Every register of the file holds its reset value after the power-up reset,
also in four-state simulation (section 6.5). The register file synchronizes
presetn into clk itself, and counts the APB side as in reset while that
synchronized presetn is low (section 6.4). At power-up presetn is low, so
this state holds from the second clk edge on, and the register file
answers no request until the bridge's own reset state has crossed into clk
and left it again. By then req has been reset and has crossed, and ack has
followed it. The four-state run of the cluster testbench's control test
(make four-state-control) passes at seeds 1 to 16, and fails at 9 of them
on a copy of the RTL without this synchronizer (make
four-state-control-fault).

Without the synchronizer, the core saw the APB side's reset only through
the bridge's reset state, which reaches clk two pclk edges and two clk
edges after presetn falls. In the four-state run at seed 8 the register
file left the power-up reset at the 24th clk edge (15.98 ns), before that
state had crossed and while the request synchronizer still held an unknown
value. The unknown accesses that followed wrote unknown values into CTRL,
the counters and SCRATCH. Resetting the request synchronizer and the
acknowledge register with the core reset would not have removed the
unknown. The toggle that they sample is itself unknown until the bridge has
entered reset and cleared req, at the second and third pclk edges after
presetn falls, and with pclk edges 10 ns apart the core can leave its reset
well before that. A core reset of the acknowledge register would also make
a held request look pending again after a core reset alone, and replay it.

4.9 Fill hold
-------------

Register map revision 2 adds FILL_HOLD (CTRL[3]), which closes the fill
port while it is 1, and sets ID.REVISION to 2 (*Norham-GEMM cluster
interface*, section 5.2). No pin is added or moved.

FILL_HOLD is a register of the register file (u_registers.fill_hold_q). A
write of CTRL loads it, and the register file's reset clears it
synchronously, as it does CTRL's other bits.

The hold reaches the port through three registers, and ready_reset_q
takes it from the second of them for the early pass. They are listed in the
following table with the edge at which each takes a write of CTRL that the
register file carries out at edge E.

=====================  ======================  ==========================================  =====
Register               Module                  Next state                                  Edge
=====================  ======================  ==========================================  =====
fill_hold_q            cluster_registers       request_data[3] on a write of CTRL, and 0   E
                                               in the register file's reset
open_q                 cluster_buffer_control  Not fill_hold, no reset                     E+1
fill_ready_q           cluster_buffer_control  fill_ready_d and open_q, and 0 in the       E+2
                                               buffer control's reset
ready_reset_q          cluster_buffer_control  The buffer control's rst_n and open_q       E+2
=====================  ======================  ==========================================  =====

fill_ready is therefore 0 from edge E+3, and after a write that clears
FILL_HOLD at edge F the port can transfer again from edge F+3 or F+4. The
register file stands at the west end of the south band and the fill port in
its middle. open_q is therefore registered beside the port, 164 um east of
fill_hold_q on the release 2.2 layout, and the path between them has a
whole cycle. Its setup slack at SS is 313.8 ps in the cluster's sign-off
run on the release 2.2 build. open_q needs no reset, because FILL_HOLD is
0 throughout the core reset, and open_q is therefore 1 long before the
reset ends.

fill_ready_q takes open_q directly and keeps the buffer control's reset.
A held port thus closes as it does at a full buffer. With FILL_HOLD at 0
the fill port's edges are those of revision 1, and fill_ready rises after
a core reset at the edge given in section 6.2.

ready_reset_q takes the reset and open_q, and gates only offer_q, the early
pass's copy of fill_valid (section 4.2). The offers that the hold refuses
therefore do not keep a half that holds a finished reduction from passing
early. This gating differs from revision 1 only at the first edge after a
core reset, when the buffer is empty and no early pass can happen.

Without the hold, fill_ready_q is cleared outside reset only while the stage
is full and cannot move on, so the port register keeps its word whenever it
does not capture. The hold can clear fill_ready_q at an edge at which the
stage can take the port register's word. The word then moves on, and
port_valid_q is cleared although the port register captures nothing.
fill_ready_d still counts the port register as full at that edge, so where
that edge is F+2, fill_ready can stay 0 through edge F+3.

The cluster testbench checks the hold in its fill_hold run. It sets and
clears FILL_HOLD at random in traffic, with and without RUN, and checks that
fill_ready is 0 at every edge that the hold closes. Outside the hold,
fill_ready must be 1 at every edge at which the port register is known to be
empty, the first edge after each release included. The run also drains
reductions whose last word is accepted from one edge before the write to the
last edge before the port closes, with fill_valid held at 1 while the port is
closed, and checks that the results arrive and that STATUS.IDLE reads 1 with
the hold still set. CTRL reads and the stall counters are compared with the
model throughout. The last steps apply a core reset, which must clear
FILL_HOLD, an APB reset, which must keep it and the port closed, and both
resets together. Its last cases, and those of the depths run without the
hold, write a reduction of 1, 4, 40 or 65 words followed in its half by one
to three words of the next reduction, and the block must start to leave
within 28 + min(depth, 64) edges of the newest accepted word.

5 Throughput and workloads
==========================

5.1 Steady-state rate
---------------------

A reduction of depth K occupies the tiles for K cycles. The drain overlaps the
next reduction and the buffer handover costs no cycle (section 5.2), so the
tiles can take a k-step each cycle. The result side sets the lower end of
that range. Each block needs 32 reads at one per cycle, and each drain holds
all stores for COLUMNS = 4 cycles, so the reader needs 36 cycles per
reduction. The rate of a stream of reductions of depth K, with a fill word
offered each cycle and res_ready held at 1, is listed in the following
table.

================  ==========================  ===============================
Depth K           Tiles busy                  Limited by
================  ==========================  ===============================
36 and more       All cycles                  Fill port (one word per cycle)
Below 36          K in every 36 cycles        Result reader and store writes
================  ==========================  ===============================

At K = 32 the tiles are busy 89% of the time. The op_last spacing binds only
below COLUMNS k-steps, where the result side already limits the rate.

5.2 Buffer handover in a steady stream
--------------------------------------

With a fill word accepted each cycle, the two halves are just enough,
with no cycle to spare. The following table follows one half h whose first
word is accepted at edge a.

==================================================================  ========
Event                                                               Edge
==================================================================  ========
First word of half h accepted                                       a
64th word accepted                                                  a + 63
64th word written, half h passes to the sequencer                   a + 65
Sequencer issues the read of the first word                         a + 65
Macro reads the first word                                          a + 66
Sequencer issues the read of the last word, half h returns          a + 128
Fill side accepts the next word into half h                         a + 128
That word is written over the first word, read at a + 66            a + 130
==================================================================  ========

Both sides decide one cycle ahead. fill_ready for edge a + 128 is registered
at edge a + 127, so it must foresee the return that edge a + 128 makes, and
the sequencer must foresee the pass so as to register the first read address
at the edge at which the half passes. A
sequencer that issued its first read one edge later would make the fill port
wait one cycle per half, and the tiles would fall below full use. The
sequencer runs 65 cycles behind the fill port, which is most of the start-up
of a stream.

5.3 Workloads and figures
-------------------------

The throughput run (k256) streams 32 back-to-back reductions of depth 256,
with a fill word offered each cycle and res_ready held at 1. Its figure,
k256_mac_pct, is 100 times KSTEPS divided by ISSUE_CYCLES. The window runs
from the first issued k-step to the last, both inclusive. All results of
the run are checked, and the start-up (first fill transfer to first issued
k-step) and drain (last issued k-step to last result word) are printed beside
the figure. They are kept out of the window because a stream pays them once.
Counted inside a window of 16 reductions they bring the figure close to the
specification's limit of 95% (design review, R9), while the steady state is
designed to reach 100%.

The peak workload is a stream of 40-deep reductions of full-entropy slices,
with a fill word offered each cycle and res_ready held at 1. In its steady
state all tiles accumulate in each cycle, the fill port transfers each
cycle and the result port in 32 cycles of 40. The depth is 40 because a depth
of 36 leaves the reader no spare cycle, so any lost read would build a
backlog until the stores fill, and a depth of 32 keeps the tiles busy only
89% of the time, which would measure power and IR on a load below the peak
(design review, R2). The run reads the busy fraction over a steady-state
window through CLEAR, COUNT, KSTEPS and ISSUE_CYCLES, and fails below 100%.
Its activity gives the power and IR at both levels.

The figures printed by the testbenches are listed in the following table.

=====================  =========================  ==========================
Figure                 Run                        Limit
=====================  =========================  ==========================
k256_mac_pct           Cluster bench, k256        At least 95
tile_busy_pct          Cluster bench, workload    100
tile_latency_cycles    Tile bench, latency        At most 10 (planned 8)
=====================  =========================  ==========================

tile_latency_cycles counts the edges from the one that registers the last
k-step at the tile's ports to the one that registers the first pp_valid.

6 Clocks and resets
===================

6.1 Clocks and modes
--------------------

clk drives the tiles, the top's logic and both clock pins of all macros.
pclk drives only the APB bridge. The two clocks are asynchronous, and clk
must run at least four times as fast as pclk (section 6.5). The modes are
listed in the following table.

=======  =========  =========  =======================
Mode     clk        pclk       scan_en, test_mode
=======  =========  =========  =======================
func     680 ps     10 ns      0, 0
shift    10 ns      10 ns      1, 1
=======  =========  =========  =======================

The top's clock tree takes every macro clock pin as a sink, balanced with the
top's registers, and reaches each tile's clk pin earlier by the tile's own
insertion delay (about 247 ps at SS). Every pin of the tree is held to a
slew of 60 ps at SS, TT and FF.

No flop has an asynchronous reset, since the kit has no scan flop with one.
Each reset input passes through a two-stage synchronizer of plain flops in its
own domain, so both its assertion and its release are synchronized, and the
synchronized reset acts synchronously on each flop that has a reset value.
A clock-gated register with a reset value takes the reset into its gate's
enable (enable OR reset), so that it resets while its function holds it
still. Data registers behind a valid bit need no reset.

6.2 Core reset
--------------

Edges are counted from the first rising clk edge that samples rst_n low,
edge 1. If rst_n falls inside edge 1's setup window, the synchronizer may take
the fall at edge 2 instead, and each count below moves one edge later.

The core reset asserts after edge 2, which is the edge at which the core
enters reset. Every region of the top, and each tile, takes its reset from
a register in the top loaded from the core reset, so the top's flops and the
tiles' flops take their reset values at edge 4. The fill_ready and res_valid
registers are reset with the rest, at edge 4. So that no transfer completes
at edge 3 or 4, the core reset also holds fill_ready and res_valid at 0
through one gate each from edge 2 onwards. Both inputs of each gate are clk
registers, so the port outputs change only at clk edges and no path runs from
rst_n to a port without a synchronizer. A fill or result transfer at edge 1 or
2 completes normally, and its word is then discarded by the reset. None
completes at edge 3 or later (edge 4 or later in the late case) until the core
leaves reset.

Release is counted the same way from the first edge that samples rst_n high.
The reset registers rise at edge 3, so the top and the tiles leave reset
together and run from edge 4. The register file carries out accesses from
edge 4, since it needs both its synchronizer output and its registered copy
high. fill_ready is 0 at edge 4 and 1 at edge 5 with the buffer empty, so
the first fill transfer can take place at edge 5. FILL_HOLD leaves these
edges as they are, because the core reset clears it (section 4.9).

The core reset clears the buffer pointers, reductions, stored results, result
words and registers of the core, so SCRATCH reads 0 and ERROR is clear after
it. The macro contents are left as they are, since no pointer refers to them.
The APB crossing's ack flop and response registers are not reset, which keeps
the handshake aligned (section 6.4). The APB side keeps running. An access
that reaches the core while it is in reset ends with apb_pslverr = 1, read
data 0 and no effect.

6.3 APB reset
-------------

presetn is synchronized to pclk in the same way. The APB side enters reset
after the second pclk edge that samples presetn low, and its flops, the
request toggle req among them, take their reset values at the next edge.
apb_pready and apb_pslverr are held at 0 through a gate from the edge at which
the APB side enters reset until it leaves it, as the core's port outputs are.
The core keeps running, filling and sending results, and its registers keep
their values.

6.4 APB crossing
----------------

The bridge and the register file exchange each access through a toggle
handshake. The parts of each side are listed in the following table.

=====================================================  ======  ===============
Part                                                   Side    Reset
=====================================================  ======  ===============
Request toggle req                                     pclk    APB reset, to 0
Held request fields (address, write bit, write data)   pclk    None
Synchronizer of ack                                    pclk    None
Synchronizer of req                                    clk     None
Acknowledge toggle ack                                 clk     None
Response registers (read data, error)                  clk     None
Synchronizer of the bridge's reset state               clk     None
Synchronizer of presetn (u_apb_reset_sync)             clk     None
=====================================================  ======  ===============

An access runs in three steps:

1. The bridge starts an access only when req equals the synchronized ack. At
   the start edge it captures the address, write bit and write data into the
   held fields and toggles req, and it holds apb_pready at 0.
2. The core sees a request pending when the synchronized req differs from
   ack, and acts as the following table shows.
3. When the synchronized ack equals req again, the bridge raises apb_pready
   for one cycle, with apb_prdata and apb_pslverr taken from the core's
   response registers.

The core counts the APB side as in reset while the synchronized presetn is
low or the bridge's reset state is seen. The synchronized presetn starts
that state two or three clk edges after presetn falls, well before the
bridge's reset state can cross. The bridge's reset state ends it, since the
bridge leaves reset at the second or third pclk edge after presetn rises,
later than the synchronized presetn rises. The core's action in each state
is listed in the following table. The first row that matches applies.

==================================  ==========================================
Core state                          Action
==================================  ==========================================
APB side in reset                   ack <= synchronized req; no access, and
                                    the response registers keep their values
Core in reset                       Response: error 1, read data 0. No effect.
                                    ack <= synchronized req
Otherwise, request pending          The register access is performed in one
                                    cycle, the response registers load its
                                    result, and ack <= synchronized req
==================================  ==========================================

The request fields stay unchanged from the toggle of req until the core has
answered, and the response registers stay unchanged from the toggle of ack
until the next request. Both are therefore read only when stable, qualified by
the synchronized toggles. Neither reset alone can make the other side see a
toggle, because ack and the response registers have no reset and req is
reset only while the core realigns to it. An access is therefore never
replayed (design review, R3).

For an APB reset, clk edges are counted from the first rising edge that
samples presetn low, edge 1. The synchronized presetn falls at edge 2, or
at edge 3 where the first stage resolves late, and from the next edge the
core answers no request. A dropped request has no effect, and ack still
follows it, so it is never performed later. A request that the bridge
starts more than one clk cycle after presetn falls is always dropped. The
outcome of an access that meets a reset is listed in the following table.

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Core reset, access performed before it                 Ends normally with its response
Core reset, request reaches the core in reset          Ends once with apb_pslverr = 1, read data 0,
                                                       no effect
APB reset, synchronized req toggles by edge 1          Performed once, its end is lost
APB reset, synchronized req toggles at edge 2          Performed once or dropped, its end is lost
APB reset, synchronized req toggles from edge 3 on     Dropped, its end is lost
Access in the first cycle after either reset ends      Performed normally, possibly after more
                                                       wait states
=====================================================  ==========================================

The cluster testbench checks the first and the last APB reset row in a
directed run, apb_reset_drop. During traffic on both ports, 16 writes of
SCRATCH each meet an APB reset of 4 to 8 pclk cycles, whose presetn falls
either more than one clk cycle before the pclk edge that starts the write or
more than two clk cycles after it. The run checks that the end of every write
is lost, that the first access after the reset ends normally, and that
SCRATCH holds its old value after a dropped write and the new one after a
performed write, also 20 to 200 clk cycles later.

6.5 Both resets and minimum lengths
-----------------------------------

At power-up both resets must be applied, and presetn must fall no later
than rst_n rises. Otherwise ack and the synchronizer of req, which have no
reset, can show the core a pending request whose held fields were never
written, and the core performs it. With both low for their minimum
lengths, from any start state, the core and the bridge reach their reset
states, the core realigns ack to the reset req, and every control output
and register holds its reset value, in four-state simulation too (section
4.8). The order of release is free. A reset of one domain alone is defined
from a state that both resets have reached once.

rst_n must stay low for at least 16 clk cycles. The steps that the core reset
must cover are listed in the following table, counted in the late case.

==============================================================  ============
Step                                                            Done by edge
==============================================================  ============
Synchronizer flushed of a random start value                    2
Core reset asserted                                             3
Reset registers of the top's regions and of the tiles loaded    4
Request toggled as rst_n fell, synchronized and answered        4
Top's and tiles' flops hold reset values                        5
==============================================================  ============

The slowest step ends at the fifth edge. The remaining eleven cycles are
margin for further register stages in the reset's distribution, which the
layout may need in order to reach the whole cluster in one cycle, and which
must not change the minimum.

presetn must stay low for at least 4 pclk cycles. The synchronized APB reset
then lasts at least 3 pclk cycles, since sampling can lose one at an end, and
req is 0 from the second of them. The core counts the APB side as in reset
from 2 or 3 clk edges after presetn falls until the bridge's reset state has
left clk (section 6.4). req and the bridge's reset state each cross into clk
through two stages in 2 or 3 clk edges. Because clk runs at least four times
as fast as pclk, the core then sees req = 0 in that state for at least 7 clk
edges, and one edge suffices to realign ack. Had the state ended first, a
stale ack would have looked like a pending request and replayed the held
fields. At release, the state ends within 3 clk edges of the bridge leaving
reset, before the bridge's first new toggle of req, which comes one pclk edge
after release at the earliest, can be synchronized. That ordering is what
requires the clock ratio.

A presetn pulse shorter than the minimum must be avoided, because the
core's synchronizer of presetn can catch a pulse that the bridge's misses.
The core then drops a pending request, and the bridge, still out of reset,
ends the access with the response registers of the access before it.

The cluster testbench checks both outcomes of such a pulse in a directed run,
apb_reset_short. It places 18 presetn pulses between the rising pclk edge
that starts an access and the next falling edge, so that only the core's
synchronizer can catch them, during traffic on both ports. Where the pulse
covers the first clk edge after the start, the run checks that the access
ends with the response of the access before it (a read of SCRATCH, a read of
an unmapped address with apb_pslverr = 1, or a read of ID) and that SCRATCH
is unchanged. Where the pulse starts after that edge, it checks that the
access is performed and ends normally.

6.6 Crossings
-------------

The signals that cross between clock domains, and the way each is made safe,
are listed in the following table. Each crossing path is bounded to one clk
period (680 ps) with its hold check removed, so that a held field settles a
full cycle before its qualifier can pass the synchronizer.

================================  =============  ==============================
Signal                            Direction      Method
================================  =============  ==============================
req                               pclk to clk    Two-stage synchronizer
ack                               clk to pclk    Two-stage synchronizer
Address, write bit, write data    pclk to clk    Held, qualified by req
Read data, error                  clk to pclk    Held, qualified by ack
APB side's reset state            pclk to clk    Two-stage synchronizer
rst_n                             pin to clk     Two-stage synchronizer
presetn                           pin to pclk    Two-stage synchronizer
presetn                           pin to clk     Two-stage synchronizer
                                                 (u_apb_reset_sync)
================================  =============  ==============================

7 Scan and clock gating
=======================

7.1 Clock gating
----------------

Every register bank that holds still for a cycle is clock-gated through the
clock_gate wrapper, which instantiates the kit's integrated clock gate. At
both levels the gate's test enable is scan_en, so that gated registers shift
in scan mode. A gated register with a reset value takes the reset into its
enable, as section 6.1 states.

7.2 Scan chains
---------------

Scan is full in both clock domains. Flops are replaced by scan flops after the
floorplan and stitched by location after the first global placement. Each
chain stays in one clock domain, so no lock-up latches are needed, and holds
at most 2,000 flops. The kit's scan flop has only an inverted output, so the
chains invert along their length. No chain ends on the first stage of a
synchronizer. The chains are listed in the following table.

=========================  ==============  ======  ===========================
Chains                     Ports           Clock   Flops
=========================  ==============  ======  ===========================
Tile t, chains 0 to 3      [4t+3:4t]       clk     About 1,500 each (estimate)
Top core domain            [38:32]         clk     At most 2,000 each
APB bridge                 [39]            pclk    Well under 2,000
=========================  ==============  ======  ===========================

In the RTL, before stitching, each tile's scan_out is tied to 0 and its
scan_in is unread. The top connects scan_in[4t+i] and scan_out[4t+i] to chain
i of tile t, leaves scan_in[39:32] unread and ties scan_out[39:32] to 0.

7.3 Unread and tied ports
-------------------------

The ports that no logic reads, or that are tied, are listed in the following
table.

==========================  ============  ====================================
Port                        Level         State in the RTL
==========================  ============  ====================================
test_mode                   Both          Unread, since all resets are
                                          synchronous and nothing needs it
scan_in                     Tile          Unread until stitching
scan_out                    Tile          Tied to 0 until stitching
scan_in[39:32]              Top           Unread until stitching
scan_out[39:32]             Top           Tied to 0 until stitching
fill_data[639:577]          Top           Ignored (lane 9, bits 63 to 1)
apb_paddr[1:0]              Top           Ignored
==========================  ============  ====================================

8 Floorplan
===========

8.1 Tile
--------

The tile outline is about twice as tall as it is wide. The south strip holds
the input, distribution and stagger registers. The cells form four rows of
four above it, row 0 at the south, and the lanes and output registers form the
north strip. Signals route on M1 to M6, and the supply pins lie on M6.

The pins are placed by rule, and every region is a share of the die width, so
the plan follows the outline. Operands enter on the south edge and results
leave on the north edge, all on M5, as the following table lists. Every tile
is an instance of one abstract in R0, so the pin order is the same for every
tile.

==========================================  ======  ====================================
Pins                                        Edge    Position
==========================================  ======  ====================================
op_b of column c, bits 25c+24 to 25c        South   Under column c, in bit order
op_a rows 0 and 1                           South   The eighth of the width west of
                                                    the middle, in bit order
op_a rows 2 and 3                           South   The eighth of the width east of
                                                    the middle, in bit order
clk                                         South   Middle, where the tree starts
op_valid, op_first, op_last                 South   Middle half of the edge
rst_n, scan_en, test_mode                   South   Middle half of the edge
scan_in[i], scan_out[i]                     South   West and east half of quarter i
pp_data row r, bits 48r+47 to 48r           North   Quarter r, in bit order
pp_valid                                    North   Middle
==========================================  ======  ====================================

The A operands are broadcast to every column, so they enter in the middle.
The op_b pins of column c stand under column c, and the cluster's B lanes
run straight north into them.

The tile keeps the power grid of release 1.4 (section 9.1). M5 straps
repeat every 2.7 um, and M6 straps stand in VSS and VDD pairs every 5.376 um
and form the supply pins. In the tile's sign-off run of the release 2.2
build (clean checkout of commit 784faff) the drop check reads 0.270% on the
worse rail (VSS), against the tile's share of 0.5% (section 9.3). The
tile's final stage routes again, from M2 up, the nets of the cells at
places where the sign-off DRC deck found faults that the router's own check
does not see. The list holds two V0.M1.AUX.3 places, found on an earlier
build at this outline.

8.2 Top
-------

The floorplan follows the data flow from south to north. The eight tiles stand
in one row, all in R0 with one pin order, at a pitch of 67.392 um, which
leaves plain channels of 11.664 um between them. The channels hold no cell
rows, so every track in them is left to the wires between the bands. In an
earlier layout, cells placed there crowded the mouth of the middle channel
beyond what the router could fill.

The south band, 49.68 um tall, holds under each tile its two B buffer macros
with the tile's part of the slice-sum unit and its buffer write and read
registers beside them. The two A macros and the sequencer sit in the middle
of the band, and the APB bridge at its west end. Every operand buffer macro
is mirrored, so that all their pins face east, and each stands at least 18 um
past the pins of the macro to its west. To keep that room, the A pair and the
pairs under tiles 4, 5 and 6 stand east of the places centered on their
tiles, by up to 30 um. The register file is left to the placer, which puts
most of its registers just east of the APB bridge.

The north band, 62.64 um tall, holds each tile's store above the tile, with
the store's write and read registers beside it. The result selection runs
along the band to the result pins in the middle of the north edge. The
result port's stall flag is formed beside res_ready on the north edge and
crosses the row of tiles to the register file, so it passes a relay
register on the way (section 4.8).

The macros' pins lie on one edge on M4. The stores are oriented with their
pins toward the middle. Unmirrored operand buffer macros left most of the
router violations that would not clear in the first routed trials, while the
mirrored ones routed clean, which is why all of them are mirrored. The macros
require 55 ps of hold on each input at all corners with the derate of
section 10.3, so room is kept beside their pins for about five hold buffers
per input.

The cluster's last repair routes again, from M2 up, the nets of the cells
at places where the sign-off DRC deck found faults that the router's own
check does not see. The list is empty for the release 2.2 layout.

8.3 Pins
--------

The top's pins are placed as the following table lists. The ports of the
top's own chains 32 to 38 start in the middle of the south edge and are
moved beside their chains' ends once the chains are stitched by location.

===============================  ======  ====================================
Pins                             Edge    Position
===============================  ======  ====================================
fill_data lane t+1               South   Under tile t
fill_data lanes 0 and 9          South   Middle
fill_valid, fill_ready           South   Middle
clk, rst_n, scan_en, test_mode   South   Middle
scan_in, scan_out [4t+3:4t]      South   Under tile t
scan_in, scan_out [34:32]        South   Beside each chain's ends
scan_in, scan_out [38:35]        North   Beside each chain's ends
res_valid, res_ready, res_data   North   Middle
apb_*, pclk, presetn             West    Beside the APB bridge
scan_in[39], scan_out[39]        West    Beside the APB bridge
===============================  ======  ====================================

8.4 Routing layers
------------------

The layers are used as the following table shows.

========  ===============================  =================================
Layers    Tile                             Top
========  ===============================  =================================
M1, M2    Signals, supply rails            Signals, supply rails
M3, M4    Signals                          Signals, macro pins on M4
M5, M6    Signals, supply straps and pins  Signals, supply straps over macros
M7        Not used                         Signals, supply straps
M8, M9    Not used                         Supply mesh only
========  ===============================  =================================

8.5 Sizes
---------

The RTL was frozen at commit 2fd15ab. Later RTL changes need a reason from a
report, a review or a failing test. Five have been made since: the tile's
power recovery (section 9.5), register map revision 1 (section 4.8), the
synchronizer of presetn into clk (section 6.4), register map revision 2
(section 4.9) and the early pass's last flag, which is held for the fill
side's current half (section 4.2). Both levels are laid out from this RTL.
The outlines follow the specification's utilization, tile at most 6,840
um2 and cluster at most 135,400 um2 of die, and are given in the following
table.

==========  ====================  ====================  ==========  ==========
Level       Die, um               Core, um              Die, um2    Core, um2
==========  ====================  ====================  ==========  ==========
Tile        55.728 x 109.620      53.568 x 107.460      6,108.9     5,756.4
Cluster     538.704 x 230.580     530.064 x 221.940     124,214.4   117,642.4
==========  ====================  ====================  ==========  ==========

Release 1.4 had a tile die of 58.320 x 116.640 um (6,802.4 um2) and a
cluster die of 559.440 x 241.380 um (135,037.6 um2). The sign-off command's
die and core areas are those of the layout's die box and row area, with
nothing beyond them.

Utilization is measured on the final routed layout. It counts standard cells
(scan flops, clock tree and repair buffers included, fill and decap left
out), taps and macros over the core area. The layout figures check accepts
up to 2 points over the specification's target, and no less than the same
cells would read in the largest outline that the die-area limit allows. The
plan sized the first tile outline from synthesized area. Scan flops add
about 8% to it and layout another 8 to 24%, so at 68%::

    area = 5,200 um2 * 1.08 * (1.08 to 1.24) / 0.68 = 8,920 to 10,240 um2

which at a 1:2 aspect ratio is about 67 x 134 um to 72 x 143 um. The first
floorplan used about 66 x 132 um, and each later outline has been derived
from routed cells.

The tile outline comes from two routed layouts. Release 1.4's routed tile
held 3,953 um2 of cells and taps, which at 68% need 5,813 um2. A first layout
of release 2.0 at 1,000 sites by 398 rows held 3,912 um2 (67.41%), which at
68% need 5,753 um2. The die width must be a multiple of 0.432 um (eight
sites, and one M5 pitch), so that the tile's pins meet the cluster's tracks.
With a margin of 20 sites and 4 rows on every side for the pins, the fewest
sites that reach 5,753 um2 in 398 rows are 992, which give a core of 5,756.4
um2 and a die 55.728 um wide. The final tile layout of the release 2.2 build
reads 68.49% routed, with 3,943 um2 of cells and taps, the spare groups
included (``make layout-figures``).

The cluster's floorplan derives its outline from the tile's abstract and the
top's synthesized netlist. The core holds the eight tiles (48,871 um2), the
26 macros (17,505 um2) and the top's own cells at twice their synthesized
area of 4,446 um2, at a utilization of 64%, one point over the
specification's 63% and inside the band of the layout figures check. This
gives about 117,600 um2. The top's own cells are doubled because its first
trial placement measured 1.73 times their synthesized area (scan flops, taps
beside 34 blocks and buffers on wires of up to 600 um), and the rest is kept
for the clock tree and hold buffers. The tile pitch is the tile's width plus
12 um, rounded down to a multiple of 0.432 um, and the core is as wide as the
row of tiles with 1.296 um at each end (530.064 um). Its height follows from
the area, rounded up to two rows (221.940 um). A margin of 4.32 um on every
side gives the die. The height left over beside the tiles and both rows of
macros (31.92 um) is shared evenly between the bands, with the south band
rounded to two rows. The final cluster layout of the release 2.2 build reads
64.16% routed, with 8,818 um2 of cells and 290 um2 of taps
(``make layout-figures``).

The plan's estimates and the figures of the release 2.2 build are listed in
the following table. Synthesized figures come from its synthesis, and the
others from its final layouts (``make layout-figures``).

========================================  ================================  ===============================
Item                                      Estimate                          Release 2.2
========================================  ================================  ===============================
Tile cells, synthesized                   38,000, about 6,000 flops         27,088, 4,594 flops
Tile outline                              66 x 132 um                       55.728 x 109.620 um
Tile utilization, routed                  68%                               68.49%
Top's own cells, synthesized              25,000                            26,427, 4,446 um2
Macro area (18 x 281 + 8 x 1,556 um2)     17,500 um2                        17,505 um2
Top core                                  About 150,000 um2, 620 x 240 um   117,642 um2, 530.1 x 221.9 um
Top utilization, routed                   63%                               64.16%
South band, north band                    50 um, 55 um                      49.68 um, 62.64 um
Tile channel                              At most 12 um                     11.664 um
========================================  ================================  ===============================

8.6 Spare cells
---------------

Both levels hold groups of spare cells for later metal-only changes, which
rewire them without moving a cell (*Norham-GEMM cluster integration*,
section 3). Each group stands in one row and holds the cells of the
following table, all RVT.

====================  =====  ==============================================
Cell                  Count  Use
====================  =====  ==============================================
TIELOx1_ASAP7_75t_R   1      Ties every unused input low
INVx2_ASAP7_75t_R     1      Inverter, or with the AOI22 a 2:1 multiplexer
BUFx2_ASAP7_75t_R     1      Buffer
NAND2x1_ASAP7_75t_R   1      Two-input gate
NOR2x1_ASAP7_75t_R    1      Two-input gate
AOI21x1_ASAP7_75t_R   1      Complex gate
OAI21x1_ASAP7_75t_R   1      Complex gate
AOI22x1_ASAP7_75t_R   1      Complex gate, or with the INV a 2:1 multiplexer
OAI22x1_ASAP7_75t_R   1      Complex gate
SDFHx1_ASAP7_75t_R    2      Scan flop
====================  =====  ==============================================

The kit has no MUX2 cell, so a 2:1 multiplexer is formed from the AOI22 and
the INV. The inputs of the gates and the D inputs of the flops are tied low
through the group's tie cell, and the outputs are left open. The gates and
the tie cell are held from repair (dont_touch).

The spare flops are connected like the other registers. Each takes clk at
its group's place and scan_en, and is stitched into the scan chains by
location with the other flops. The flops are therefore sinks of the clock
tree, balanced with the registers, and the shift test covers them. A later
change that uses one needs no new clock branch and no new chain link. The
flops are left free of dont_touch, because the tree builder stops on a flop
that may not be touched.

The groups are placed and fixed (FIRM) ahead of global placement, so the
placer leaves their sites alone. Their places are given in the following
table.

=======  ======  =====  =========================================================
Level    Groups  Cells  Places
=======  ======  =====  =========================================================
Cluster  40      440    Ten across each band in two rows, at a quarter and three
                        quarters of the band's height, columns 53 um apart. A
                        group whose point falls on a memory moves to the nearest
                        free rows.
Tile     4       44     A quarter of the width in from each side, at 20% and 70%
                        of the height
=======  ======  =====  =========================================================

The cluster's 440 spare cells are 0.68% of its 64,256 placed components and
1.66% of its 26,427 synthesized cells, and the tile's 44 are 0.15% of its
placed cells. Every group is free. The place of every group on the final
layouts is given in the generated tables of spare groups beside this document
(``make spare-table``), and the cluster's table also gives each group's
state. The project's spare check (``make spares-check``) compares those
tables with the final layouts and requires every register of the register
file, the sequencer, the fill port and the result port to lie within 50 um of
a complete group. The worst distances that the spare check finds on the final
cluster layout of the release 2.2 build are listed in the following table.

==============  =========  ==========
Unit            Registers  Worst, um
==============  =========  ==========
Register file   362        27.23
Sequencer       238        23.78
Fill port       1,485      26.21
Result port     1,592      31.29
==============  =========  ==========

8.7 Tile port budgets
---------------------

Every tile port is registered on both sides of the boundary, and the tile is
laid out to its own sign-off budgets (section 10.2), with one budget for
every port. The cluster closes with a tile built to these budgets. The
cluster's sign-off timing on the final layout of the release 2.2 build
(clean checkout of commit 784faff) reads +16.7 ps of setup at SS, from
scan_in[2] into tile 0, and +6.4 ps of hold at FF, from fill_data[339] into
the fill port's register. The flat check (``make flat-timing``) on the
final layouts reads +5.5 ps of setup at SS, on a path into tile 0, and
+7.2 ps of hold at FF.

8.8 Tile clock tree
-------------------

The tile's tree is built as in release 1.4, from the clk pin in the middle
of the south edge, with LVT buffers and leaf clusters of up to 30 sinks
within 40 um. The tree is built against estimated wires, and on the routed
and extracted tile the long trunks of its upper levels can read over the
slew limit. A trim stage on the routed and extracted tile therefore picks
the threshold flavor (RVT, LVT or SLVT) of each of the tree's upper four
levels as a whole. Of the mixes that keep the slew at every tree pin under
55 ps at SS, the one with the fewest SLVT buffers is kept, and then the one
with the lowest slew. The 5 ps under the project's 60 ps (section 6.1) are
left for the final extraction and repair. A level swapped as a whole keeps
its skew, and every cell keeps its footprint, so no wire changes. The trim
of the tile of the release 2.2 build is listed in the following table.

================================  ============  ============
Figure                            Before trim   After trim
================================  ============  ============
Worst tree slew at SS             59.5 ps       53.7 ps
Flavor of levels 1 to 4           L L L L       L L SL R
================================  ============  ============

The cluster's repair stage holds its own tree to the same limit. Where the
extracted slew at a tree pin passes it, the driver of that net is moved to
a faster flavor. On the final cluster layout of the release 2.2 build the
worst slew at a tree pin is 54.0 ps at SS, 48.0 ps at TT and 45.8 ps at FF
(``make gemm_cluster-clock``).

9 Power grid and IR drop
========================

9.1 Grid
--------

Supply comes from flip-chip bumps on a 50 um pitch over the whole cluster,
with VDD and VSS alternating in a checkerboard, and 20 um pads. The tile pitch
(one tile and one channel, 67.392 um) is not a multiple of 50 um, so each of
the eight tiles sits at a different offset under the bumps. The grid as built
is listed in the following table. Widths and pitches are in um; each pitch
holds one strap of each net, and the density is the share of the layer that
each net covers.

=======  ====  =====  =====  =====  ============================================
Layer    Dir.  Width  Pitch  Net    Where and why
=======  ====  =====  =====  =====  ============================================
M9       V     2.0    6.0    33%    Whole die, to 0.5 um from the north and
                                    south edges: the bumps' landing layer. A
                                    pad partly off either edge feeds the straps
                                    under its part on the die.
M8       H     2.0    6.0    33%    Over the core: spreads current across the
                                    M9 straps and down to M7.
M7       V     0.544  5.4    10%    Over the top's own cells and macros.
M7       V     0.544  2.7    20%    Over each tile, crossing its M6 pin straps
                                    every 2.7 um.
M6       H     0.288  2.7    11%    Whole core.
M5       V     0.12   2.7    4%     Whole core; and at 1.0 um over the
                                    memory macros, down to their M4 pins.
M1, M2   H     0.018  rows   \-     Rails of the top's own cells.
=======  ====  =====  =====  =====  ============================================

The vias join every crossing of one net's straps: V8 in arrays of cuts on
a 0.114 um pitch, V7 in arrays of seven columns across each M7 strap, V6 on
a 0.078 um pitch. Inside a tile the grid is the tile's own: M5 and M6
straps with the supply pins on M6, and M1 and M2 rails.

M8 and M9 stand at the highest density that the kit's spacing rule for
wide straps allows: straps of 1 um or more need 1 um between them (M8.S.8,
M9.S.8), and no strap may be wider than 2 um (M8.W.5, M9.W.5), so one
strap of each net in a pitch covers at most 2 / 6 of the layer. Release
1.1 had 1.6 um straps on a 5.2 um pitch (31%), and its M9 straps ended at
the core, 4.5 um (VDD) and 7.1 um (VSS) inside the die, so that a pad
half off the south edge fed VDD at one point a strap and VSS at none. The
M8 and M9 layers are laid on the routed layout by the final stage of the
cluster flow, and M1 to M7 stay as they were routed. The drop at the other
bump origins is described in *Norham-GEMM cluster integration*, section
6.1.

The close crossing of M7 over the tiles' M6 straps keeps current from running
along M6 between the levels.

9.2 Power
---------

The power at the peak workload is listed in the following table in two
counts, at the typical corner (TT, 0.7 V, 25 C) at which sign-off counts
power. Both take each tile at its own sign-off power, 22.79 mW from the
tile bench's workload run, and the top's own cells at their power in the
cluster sign-off's instance table, with the cluster bench's workload
activity (run workload, seed 2, 667.6 to 2577.6 ns). They differ in the
memories. The sign-off's count, on which its power total and its drop
check rest, takes each macro at the power of its kit view, which carries
clock-pin energy only, and adds the locked limits' 0.9 mW to each store.
Each operand buffer then draws 8.06 to 8.10 mW, about 5.1 mW above this
specification's 3 mW, and each store 5.00 to 5.02 mW. The specification's
count takes the 3 mW and 5 mW of the plan, and is the count of the
project's drop check at each tile placement. Both rails carry the same
current, the power over 0.70 V.

=================================  =====  ======================  ======================
Consumer                           Count  Sign-off's count        Specification's count
=================================  =====  ======================  ======================
Tile                               8      22.79 mW each           22.79 mW each
Top's own logic                    1      51.39 mW                51.39 mW
Operand buffer macro               18     8.06 to 8.10 mW each,   3 mW each, 54.00 mW
                                          145.34 mW
Store macro                        8      5.00 to 5.02 mW each,   5 mW each, 40.00 mW
                                          40.07 mW
Cluster                                   419.14 mW               327.74 mW
Current per rail at peak                  598.8 mA                468.2 mA
Current per rail at 1.25 x peak           748.5 mA                585.3 mA
=================================  =====  ======================  ======================

Both counts come from the release 2.2 build (clean checkout of commit
784faff), on the final layouts. The tile's power is that of the tile's
sign-off run, and the sign-off's count is the power check's total in the
cluster's sign-off run. The specification's count is that run's figures
with the memories at 3 and 5 mW, as ``make ir-placements`` counts them.
The memories' views are typical-only, so both counts are estimates. The
top's own 51.39 mW are divided into 12.65 mW of clock network, 22.23 mW of
registers and 16.51 mW of logic. Release 2.0 counted 420.19 and 328.81 mW,
with 52.46 mW of the top's own logic, and release 1.4 counted 417.87 and
326.40 mW, with 22.87 mW tiles and 49.43 mW of the top's own logic. A tile
draws near 3.7 W/mm2 at 22.79 mW over its 6,109 um2 of die (release 1.4:
3.4 W/mm2 over 6,802 um2).

The power of each tile at the peak workload is listed in the following table.
It is counted on the routed tile netlist with its extracted parasitics, at the
typical corner (TT, 0.7 V, 25 C) at which sign-off counts power. The activity
comes from the cluster testbench's workload run, in which each of the eight
tiles is the routed netlist, and is taken over the steady window that the
testbench prints, so each tile has the activity that it sees at the peak. The
op_a, op_b and pp_data columns give the mean toggles per bit and clock cycle
at those pins. The last row is the tile testbench's workload run over its
whole length, the activity of the tile's own sign-off run, which counts
22.79 mW on the same layout with its own extraction and simulation. The
difference of 1.2% on that row lies in the two extractions. The tiles hold
no memories, so these figures rest on no typical-only memory model.
Glitches are not counted, because the simulations have no cell delays.

=========  ===========  ============  ==========  ========  =======================  ====  ===============  =====  =====  =======
Tile       Internal mW  Switching mW  Leakage mW  Total mW  Run                      Seed  Window ns        op_a   op_b   pp_data
=========  ===========  ============  ==========  ========  =======================  ====  ===============  =====  =====  =======
g_tile[0]  13.47        9.83          0.029       23.33     cluster bench, workload  2     671.9 to 2581.9  0.500  0.501  0.049
g_tile[1]  13.47        9.83          0.029       23.33     cluster bench, workload  2     671.9 to 2581.9  0.500  0.499  0.051
g_tile[2]  13.48        9.84          0.029       23.35     cluster bench, workload  2     671.9 to 2581.9  0.500  0.502  0.050
g_tile[3]  13.47        9.83          0.029       23.32     cluster bench, workload  2     671.9 to 2581.9  0.500  0.499  0.051
g_tile[4]  13.47        9.83          0.029       23.32     cluster bench, workload  2     671.9 to 2581.9  0.500  0.500  0.049
g_tile[5]  13.47        9.83          0.029       23.34     cluster bench, workload  2     671.9 to 2581.9  0.500  0.500  0.050
g_tile[6]  13.47        9.83          0.029       23.33     cluster bench, workload  2     671.9 to 2581.9  0.500  0.501  0.050
g_tile[7]  13.47        9.83          0.029       23.34     cluster bench, workload  2     671.9 to 2581.9  0.500  0.501  0.050
gemm_tile  13.32        9.72          0.029       23.07     tile bench, workload     1     0.0 to 2753.7    0.500  0.500  0.050
=========  ===========  ============  ==========  ========  =======================  ====  ===============  =====  =====  =======

The figures come from ``make tile-power`` at commit 2040cfd, with release
2.2's RTL and bench, on the tile layout of release 2.0, which release 2.2
keeps. Release 1.4's tile drew 23.40 to 23.42 mW
in the same run, and 23.15 mW on the tile bench. ``make tile-power-table``
writes the table again.

9.3 IR budget
-------------

The limit is a static drop of 3% per rail at 1.25 times the peak-workload
power. Static drop is linear in the current, so the limit is 2.4% at the
peak-workload power, which is the power that sign-off measures. The drops of
the two levels add, so the 2.4% is shared out as the following table shows.

=======  =======  ============================================================
Level    Share    Path
=======  =======  ============================================================
Tile     0.5%     From the tile's M6 pins to its cells
Top      1.9%     From the bumps to the tiles' pins and to the top's own cells
Sum      2.4%     3% at 1.25 times the peak
=======  =======  ============================================================

The tile's share follows from a bump-fed ASAP7 block whose grid dropped
0.2% at 1.6 W/mm2 (sign-off command help, topic closing, section on ASAP7 at
20,000 cells and more). Scaled to 3 W/mm2 that gives about 0.4%, which 0.5%
covers. The same case, fed at points under each pad, dropped 1.3% above the
block, which scales to about 2.4% at this density, more than the top's
1.9%. At the worst offset one
same-rail bump can fall over a whole tile. The top's mesh is therefore sized
by a trial drop run at the worst bump offset before the floorplan is fixed,
and the drop is checked at each of the eight tile placements.

9.4 Measured drop
-----------------

The static drop at peak on the final layouts of the release 2.2 build
(clean checkout of commit 784faff), with the bump array at the signed-off
origin (25.0, 37.5) um, is listed in the following table. Each row comes
from the drop check of that level's sign-off run, on the sign-off's count
of section 9.2. The cluster's figures rest on the memories' typical-only
power and are estimates.

=======  =============  =============  =====  ========================================
Level    VDD            VSS            Limit  Worst place
=======  =============  =============  =====  ========================================
Tile     0.263%,        0.270%,        0.5%   Roots of gated clock branches,
         1.84 mV        1.89 mV               clkbuf_0__04631_ at (18.7, 32.1) um
                                              (VDD) and clkbuf_0__04649_ at (32.0,
                                              31.9) um (VSS) in the tile
Top      1.457%,        1.522%,        1.9%   VDD: operand buffer macro of tile 5's
         10.2 mV        10.7 mV               pair (g_lane[6]), (376.6, 29.9) um.
                                              VSS: operand buffer macro of tile 0's
                                              pair (g_lane[1]), (18.5, 29.5) um
=======  =============  =============  =====  ========================================

Release 2.0 read 1.472% and 1.547% at the top on the same count, and
release 1.4 read 0.265% and 0.240% at the tile and 1.471% and 1.657% at the
top. Release 1.1 had 1.464% and 1.898% at the top, 0.002 points under its
share, and the change since then is the top-metal grid of section 9.1.

The drop at each tile placement at 1.25 times the peak, which adds the
top's drop at the tile's pins and nearby cells to the tile's own, is
measured by ``make ir-placements`` on the specification's count, together
with the top's drop on that count. In the release 2.2 build the worst
placement reads 1.336% (tile 4, VSS) against 3%, and the top at peak
0.835% (VDD) and 0.969% (VSS) against 1.9%. ``make ir-margin`` holds the
sign-off's drop at the top to the project's bar of 1.70% a rail, 0.2
points inside the top's share, and passes at 1.457% and 1.522%. ``make
ir-origin-sweep`` measures the top and every placement at the other bump
origins, which clusters that abut on the chip take. In the release 2.2
build it passed at all 32 origins on the sign-off's count, with the top
at most 1.885% (VDD) and the worst placement at 2.084% (tile 7, VSS). The
sweep on the specification's count is release 2.0's, which passed at all
32 origins, and was not run again on release 2.2 (*Norham-GEMM cluster
integration*, section 6.1). ``make signoff`` runs the first three, and
the sweep on the sign-off's count.

9.5 Tile power
--------------

Release 2.0's tile has release 1.4's RTL, function and latency, on the
smaller outline of section 8.5 and with four spare groups. At the
sign-off's peak workload (TT, the tile testbench's workload run) it draws
22.79 mW, against 22.87 mW in release 1.4 and 27.32 mW in release 1.3.
Internal power is 13.32 mW (13.37 mW in release 1.4), switching 9.45 mW
(9.46 mW) and leakage 0.029 mW (0.039 mW). The sign-off's own split gives
the clock network 5.01 mW (4.94 mW), the registers 9.96 mW (10.01 mW) and
the logic 7.83 mW (7.92 mW). The figures of release 2.0 come from the
tile's whole sign-off run with ``--record`` of the release 2.0 build.

Where the power goes is broken down by ``make tile-power-breakdown``,
which times every instance of the routed tile with the activity of the same
workload run and the flow's extracted wires. Its totals lie 1.0 to 1.2%
above the sign-off's, the difference of the two extractions' wire
capacitance, and 1.22% on release 2.0's tile (23.07 against 22.79 mW). The
classes of the last three releases' tiles are listed in the following
table, with the number of cells in parentheses.

=====================================  ===============  ===============  ===============
Class                                  Release 1.3, mW  Release 1.4, mW  Release 2.0, mW
=====================================  ===============  ===============  ===============
Clock tree buffers                     6.64 (738)       4.74 (518)       4.85 (529)
Clock gates                            0.32 (69)        0.29 (57)        0.24 (57)
Flops, clock pin                       7.73 (5,764)     5.55 (4,594)     5.57 (4,602)
Flops, data and output switching       5.67             4.52             4.45
Combinational logic                    6.07             6.95             6.85
Port, hold and repair buffers          1.16             1.10             1.11
Total                                  27.60            23.15            23.07
=====================================  ===============  ===============  ===============

The eight flops that release 2.0 adds are those of the spare groups
(section 8.6), and the breakdown counts 0.014 mW for the spare cells.
Release 1.4's recovery came from the release 1.3 breakdown, in three
changes, each named by its line.

- The multipliers' carry-save registers (1,360 flops, 2.25 mW on their
  clock pins alone) were removed, and each multiplier forms its product in
  one cycle (section 3.1). A delay register in each lane, clocked only while
  the lane drains, keeps the latency at 8 cycles (section 3.4). The worst
  setup path at SS was the one-cycle multiplier in release 1.4, +24.2 ps.
  In release 2.0 it is the accumulate loop, from a product register to its
  bank, +24.3 ps.
- The clock tree's leaf clusters hold up to 30 sinks within 40 um, where
  release 1.3's were limited to 20 um and averaged 9.7 sinks a leaf
  buffer. With the larger clusters the tile's supply rails needed M5
  straps every 2.7 um, half release 1.3's pitch, to keep the tile's drop
  within its 0.5% share (section 9.4).
- Power recovery resized cells on paths with more than 15 ps of setup
  slack in the flow (2,743 cells). It gave no measurable saving at TT
  (0.00 mW), and release 2.0 removes the step.

The registers that hold an unchanged value at most edges are the banks
(74% of their edges, the upper bits of an accumulator), whose gate is
already the column's valid bit. A finer enable would be formed from the sum
on the accumulate loop and was not tried.

Glitches are not counted by the sign-off. ``make tile-glitch-estimate``
simulates the logic of one array cell with the typical corner's cell
delays beside the zero-delay run, and scales the extra toggles to the 16
cells. On release 2.0's tile it gives about 2.4 mW of glitch power, 1.25
mW in the multipliers' logic and 1.12 mW in the accumulate adders', of
which 1.21 mW is switching and 1.17 mW internal power. With delays the
multipliers' logic toggles 1.31 times as often as without, and the
adders' logic 1.60 times. The estimate of release 1.4's tile was about 2.7
mW (1.4 mW of switching and 1.3 mW of internal power), and that of release
1.3's about 1.9 mW (0.9 and 1.0 mW). The one-cycle multipliers of release
1.4 settle through more levels. Counted with the glitches, release 1.4 saved about
12% against release 1.3 rather than 16%, and release 2.0's tile draws
about 25.2 mW against release 1.4's 25.6 mW. These figures are estimates.

In release 1.4 the cluster kept release 1.3's layout. The recovered tile
was therefore laid out with per-port budgets that let no tile pin lose more
of the cluster's slack than the cluster had at that pin, less 8 ps, and its
clock arrival was held at release 1.3's (*Norham-GEMM cluster
integration*, section 2.2). Release 2.0 lays out both levels again and
drops both (sections 8.7 and 8.8).

10 Timing budgets
=================

10.1 Cycle budget
-----------------

A scan flop at SS takes about 90 ps from clock to output and about 55 ps of
setup, read from the kit's Liberty at a moderate load. With 20 ps of setup
uncertainty, about 515 ps of each 680 ps cycle remain for logic and wire,
before the 5% derates on cells and nets. These are estimates.

10.2 Ports
----------

Port delays count from the mean clock arrival at the port registers. The
budgets are listed in the following table. Minimum delays are 0, inputs are
driven by BUFx2_ASAP7_75t_R and outputs carry 4 fF.

==================================  =====  ==========  ==========  ========
Ports                               Clock  Input       Output      Edge
==================================  =====  ==========  ==========  ========
fill_valid, fill_data               clk    300 ps                  South
fill_ready                          clk                300 ps      South
res_ready                           clk    340 ps                  North
res_valid, res_data                 clk                340 ps      North
apb_* (func)                        pclk   4 ns        4 ns        West
scan_en, test_mode, scan_* (func)   clk    340 ps      340 ps      South
scan_in[39], scan_out[39] (func)    pclk   340 ps      340 ps      West
Every port (shift)                  any    4 ns        4 ns
Tile ports                          clk    250 ps      250 ps
==================================  =====  ==========  ==========  ========

The fill port is registered at the south edge with a 300 ps input delay,
because the network's router is adjacent. The result port is driven from
registers at the north edge with a 340 ps output delay, because its network
stop is farther away. Each tile port is registered on both sides of the
boundary with only buffers between pin and register. A budget of 250 ps
outside the tile leaves about 355 ps inside it for buffers and wire to the
first register. fill_ready and res_valid are driven from a
register and the reset gate only. rst_n and presetn are asynchronous and are
bounded to 680 ps to their synchronizers.

10.3 Critical paths
-------------------

The paths expected to bind are listed in the following table.

==========================================  ==================================
Path                                        Budget and remedy
==========================================  ==================================
Accumulate loop (32-bit add and select)     One cycle, and being a loop it
                                            cannot take a register
Multiplier stages 1 and 2                   One cycle each
M = S - H - L                               One cycle
48-bit three-input shifted add              One cycle, or two using a spare
                                            tile cycle
Column select and climb to the lanes        One cycle, or two with a register
                                            halfway up
Macro read to the register beside it        About 365 ps after the macro's
                                            240 ps (estimate)
A broadcast, about 310 um                   Two cycles, with the broadcast
                                            register of section 4.4
==========================================  ==================================

The macros have a typical view only, with a clock-to-output of 218 ps and a
setup and hold of 50 ps. Their delays and their setup and hold checks are
derated by 10%, giving 240 ps to output and 55 ps of setup and hold. Any
figure that rests on these views is an estimate. No more than 28% of the
cells at each level may be SLVT.

11 Sign-off targets
===================

gemm_tile is signed off first, and then gemm_cluster with the tile as a
hardened block. The cluster's configuration holds a frozen table, which lets
the final stage change only the M8 and M9 mesh and the vias under it on the
repaired layout. An ECO on the routed cluster would be signed off with a
configuration of its own and the same limits, by the procedure of
*Norham-GEMM cluster integration*, section 3. Both levels are timed in func
and shift mode at SS and FF, with extracted parasitics and 5% OCV. The
specification's limits are listed in the following table.

==============================  ========================  ========================
Target                          Tile                      Top
==============================  ========================  ========================
Core clock                      680 ps, SS 0.63 V 100 C   680 ps, SS 0.63 V 100 C
APB clock                       None                      10 ns
Shift clocks                    10 ns                     10 ns
Setup, hold uncertainty         20 ps, 8 ps               20 ps, 8 ps
Hold corners                    SS and FF                 SS and FF
Macro derate                    None                      10%
Utilization, routed             68%                       63%
Channels between tiles          None                      At most 12 um
Static IR at peak, per rail     0.5%                      1.9% at each placement
IR at 1.25 times peak, total    Counted at the top        3% at each tile placement
SLVT share of cells             At most 28%               At most 28%
Tile latency                    At most 10 cycles         None
k256_mac_pct                    None                      At least 95
Peak workload, tiles busy       None                      100%
Signal layers                   M1 to M6                  M1 to M7
Scan chains                     4, at most 2,000 flops    7 + 1, at most 2,000
==============================  ========================  ========================

The project's own scripts measure what the sign-off command does not:
utilization, channel width, SLVT share, clock skew and insertion delay, a
shift simulation through each chain, a four-state simulation after reset,
flat timing across both levels, and the IR drop at each tile placement at
1.25 times the peak.
