.. ============================================================================
.. interface.rst  Ports, registers and ordering of the cluster and tile
.. ============================================================================

==============================
Norham-GEMM cluster interface
==============================

1 Overview
==========

The cluster (gemm_cluster) takes k-steps of sliced INT8 operands on its fill
port and returns one block of 48-bit products, sign-extended to 64 bits, for
every reduction. Software sees an APB register file. The tile (gemm_tile) is a
hardened block inside the cluster and is described in section 8 for the block
owner. Every figure in this document uses COLUMNS = 4, the built value.

All core ports are sampled and driven on the rising edge of ``clk``. APB
ports are sampled and driven on the rising edge of ``pclk``. The two clocks
are asynchronous. ``clk`` must run at least four times as fast as ``pclk``.

2 Cluster ports
===============

The cluster's ports are listed in the following table.

==================  ======  =====  ===========  =================================================
Port                Dir     Width  Clock        Function
==================  ======  =====  ===========  =================================================
clk                 in      1      ,            Core clock, 680 ps
rst_n               in      1      async        Core reset, active low (section 6)
pclk                in      1      ,            APB clock, 10 ns
presetn             in      1      async        APB reset, active low (section 6)
fill_valid          in      1      clk          A fill word is offered
fill_ready          out     1      clk          The cluster accepts a word at this edge
fill_data           in      640    clk          Fill word (section 3)
res_valid           out     1      clk          A result word is offered
res_ready           in      1      clk          The receiver accepts a word at this edge
res_data            out     256    clk          Result word (section 4)
apb_psel            in      1      pclk         APB select
apb_penable         in      1      pclk         APB access phase
apb_pwrite          in      1      pclk         1 for a write
apb_paddr           in      12     pclk         Byte address, bits [1:0] ignored
apb_pwdata          in      32     pclk         Write data
apb_prdata          out     32     pclk         Read data, valid with apb_pready
apb_pready          out     1      pclk         Access phase ends
apb_pslverr         out     1      pclk         Access had an error and no effect
scan_en             in      1      ,            Scan shift enable, 0 in functional mode
test_mode           in      1      ,            Test mode, 0 in functional mode
scan_in             in      40     ,            Scan chain inputs (section 7)
scan_out            out     40     ,            Scan chain outputs (section 7)
==================  ======  =====  ===========  =================================================

A transfer takes place on a port at every rising ``clk`` edge at which both
valid and ready are 1. ``fill_ready`` and ``res_valid`` are driven from
registers, each gated only by the synchronized core reset, so both change
only at ``clk`` edges. Once ``res_valid`` is 1 it stays 1, and ``res_data`` holds its
value, until the word is accepted or the core is reset. The cluster places no
such rule on ``fill_valid``, which the sender may withdraw.

Where ``fill_ready`` is 1 at an edge at which no word is transferred, it is
also 1 at the next edge, unless FILL_HOLD (section 5.2) or a core reset
(section 6.1) closes the port at that edge. ``fill_ready`` therefore falls
only after an edge that transfers a word, or where the port is closed.

3 Fill word
===========

A fill word carries one k-step for the whole cluster in ten 64-bit lanes.
Lane L occupies ``fill_data[64L+63:64L]``. Each operand element is 16 bits
wide, and element e of a lane occupies lane bits ``[16e+15:16e]``. Within an
element, bits [15:8] hold the low slice and bits [7:0] the high slice, both
signed two's complement.

The lanes are listed in the following table.

======  ==============================  ===========================================
Lane    Elements 0 to 3                 Use
======  ==============================  ===========================================
0       A rows 0 to 3                   Broadcast to every tile
1 to 8  B columns 0 to 3 of tile L-1    Sent to tile L-1 only
9       bit 0: last; bits 63:1 unused   Marks the last k-step of a reduction
======  ==============================  ===========================================

An operand value is ``x = high * 2^7 + low``. A reduction is the run of
accepted fill words that ends with a word whose last bit is 1, and it starts
with the word after the previous reduction's last word (or the first word
after reset). A reduction of depth K holds K words.

Reductions of depth 1 to 4,096 are computed exactly. A reduction longer than
4,096 words is cut: its first 4,096 words are computed as one reduction, the
ERROR.DEPTH bit is set, and every later word up to and including the one with
the last bit is accepted and discarded. Every last bit therefore yields
exactly one result block.

4 Result words
==============

Every reduction yields one result block of 32 words, and blocks leave in
reduction order. Within a block the words go by tile, 0 to 7, and within a
tile by column, 0 to 3, so word ``4t + c`` of a block holds column c of tile t.

A word holds rows 0 to 3 of one column. Row r occupies
``res_data[64r+63:64r]`` and is the exact sum over the reduction's k-steps of
``a(r) * b(t, c)``, where a(r) is row r of lane 0 and b(t, c) is element c of
lane t+1, sign-extended from 48 bits to 64. Every such sum fits in 42 bits.

5 Registers
===========

5.1 Access rules
----------------

The register file is reached through APB (AMBA 3, with ``apb_pready`` and
``apb_pslverr``) and lives in the core clock domain. Every access ends with
``apb_pready`` after at least two ``pclk`` wait states, while it crosses to
the core and back. An access ends with ``apb_pslverr`` = 1 and has no effect
when:

- its address is not in the map below,
- it writes a read-only register,
- the core is in reset (section 6).

Read data is 0 with ``apb_pslverr`` = 1. Bits [1:0] of ``apb_paddr`` are
ignored, and reserved bits read 0 and ignore writes.

The core carries out each access at one rising ``clk`` edge, the third
after the rising ``pclk`` edge that ends the access's setup phase (the
fourth where a synchronizer resolves late). A read returns the register as
it stood before that edge, and a write takes effect at it.

5.2 Register map
----------------

The map is revision 2, which ID.REVISION shows, and release 2.1 of the
cluster carries it. Revision 2 adds FILL_HOLD to CTRL and leaves the pins,
the other registers and the other bits as revision 1 had them. Revision 1
added FILL_STALLS and RESULT_STALLS to the map of revision 0 and left the
other registers and the ports as they were. Release 2.0 carries revision 1,
whose ID reads 0x4E47_0104. The registers are listed in the following
table. Offsets are byte addresses, and 0x028 and above are not in the map.

======  =============  ======  ============  =================================================================
Offset  Name           Access  Reset         Fields
======  =============  ======  ============  =================================================================
0x000   ID             RO      0x4E47_0204   [31:16] 0x4E47, [11:8] REVISION, [3:0] COLUMNS
0x004   CTRL           RW      0x0000_0003   [0] RUN, [1] COUNT, [2] CLEAR (write 1, reads 0), [3] FILL_HOLD
0x008   STATUS         RO      0x0000_0001   [0] IDLE
0x00C   ERROR          W1C     0x0000_0000   [0] DEPTH
0x010   KSTEPS         RO      0x0000_0000   k-steps issued to the tiles while COUNT was 1
0x014   ISSUE_CYCLES   RO      0x0000_0000   cycles from the first to the latest counted k-step
0x018   REDUCTIONS     RO      0x0000_0000   reductions issued to the tiles since reset
0x01C   SCRATCH        RW      0x0000_0000   [31:0] free for software
0x020   FILL_STALLS    RO      0x0000_0000   fill port stalls while COUNT was 1
0x024   RESULT_STALLS  RO      0x0000_0000   result port stalls while COUNT was 1
======  =============  ======  ============  =================================================================

RUN
    The sequencer issues k-steps to the tiles only while RUN is 1. Clearing
    it while reductions run stops the issue after the k-step in progress.
    Words already issued finish and their results are sent, and the fill port
    goes on accepting words until the buffer is full and two more words wait
    in the fill pipeline (130 words from an empty buffer). The buffer holds
    128 words in two halves of 64, and a half that holds no word with the
    last bit stays with the fill port until all 64 of its words are written,
    so a reduction of up to 130 words offered to an empty buffer while RUN
    is clear is accepted whole. Setting RUN again resumes where the issue
    stopped. The results are those of an uninterrupted run.

COUNT and CLEAR
    KSTEPS, ISSUE_CYCLES, FILL_STALLS and RESULT_STALLS change only while
    COUNT is 1. Writing 1 to CLEAR sets all four to 0 at the edge of the
    write, also where one of them would count at that edge. ISSUE_CYCLES is
    the number of ``clk`` cycles from the first k-step issued after the
    clear to the latest issued k-step, both inclusive, so KSTEPS /
    ISSUE_CYCLES is the tiles' busy fraction over that window. A write that
    clears COUNT freezes all four at its own edge, so that they can be read
    together. Cycles while COUNT is 0 are not counted, so setting COUNT
    again without CLEAR continues the window as if the stopped cycles had
    not been.

FILL_HOLD
    While FILL_HOLD is 1 the fill port accepts no word. A write that sets
    FILL_HOLD at edge E (the edge at which the core carries out the write,
    section 5.1) closes the port from edge E+3. A transfer can still take
    place at edges up to E+2, and ``fill_ready`` is 0 from edge E+3 on.
    After a write that clears FILL_HOLD at edge F, ``fill_ready`` stays 0
    through edge F+2, and the port can transfer again from edge F+3 or F+4.

    The words accepted before the port closes stay in the buffer and are
    issued, computed and sent as in an uninterrupted run. A reduction whose
    last word has been accepted is issued under the hold as RUN allows, also
    while ``fill_valid`` stays 1, because a word refused under the hold does
    not keep the buffer from passing that reduction on. The cluster therefore
    drains, and STATUS.IDLE becomes 1 once every accepted reduction is
    complete and its results are sent. A reduction that the hold cuts
    waits for its remaining words. Its accepted words stay in the buffer,
    except those in a half that is full or that holds the last word of an
    earlier reduction, which are issued. Unless the reduction is already
    cut at 4,096 k-steps (IDLE, below), IDLE stays 0 until it is complete.

    Every edge from E+3 to F+2 at which ``fill_valid`` is 1 is a fill
    stall, and FILL_STALLS counts it two edges later, as it does every
    stall (below). FILL_HOLD reads back in CTRL[3], and CLEAR still reads 0.
    The core reset clears FILL_HOLD, since it returns CTRL to its reset
    value, and an APB reset leaves FILL_HOLD as it was, like CTRL's other
    bits. Software that resets the APB side alone must therefore clear
    FILL_HOLD itself. With FILL_HOLD at 0 every rule of revision 1 holds,
    and revision 1 software runs unchanged, provided that it writes 0 to
    CTRL[3].

FILL_STALLS and RESULT_STALLS
    FILL_STALLS counts the rising ``clk`` edges at which ``fill_valid`` is 1
    and ``fill_ready`` is 0, and RESULT_STALLS those at which ``res_valid``
    is 1 and ``res_ready`` is 0. Both wrap at 2^32. The state of the ports at
    edge e is counted at edge e+2, if COUNT is 1 before that edge and no
    write at that edge clears COUNT or sets CLEAR.

    The stall counters therefore lag KSTEPS and ISSUE_CYCLES by two edges.
    After a write at edge C that sets CLEAR and COUNT, and a later write at
    edge F that clears COUNT, KSTEPS and ISSUE_CYCLES count the k-steps
    issued at edges C+1 to F-1, and the stall counters count the ports at
    edges C-1 to F-3. Both spans are F-C-1 edges long, so the four counters
    read after F describe one window of that length, and the ports' window
    starts and ends two edges before the tiles'.

    The counters read 0 after a core reset and count from then on, with
    COUNT set. From the first edge at which the core refuses accesses
    (section 6.1) until the first edge A at which it carries them out again,
    the counters cannot be read. Edge A is the first counting edge, and it
    counts the ports at edge A-2. Edges A-2 and A-1 add no stall to either
    counter: the fill flag is formed from the fill port's own registers,
    which are still in reset there, and ``res_valid`` is 0 while the result
    port is closed. Where a reset synchronizer resolves an edge later than
    another, a stall at the edge at which the fill port opens may be left
    out.

IDLE
    The buffer holds no word, no reduction is in the tiles or the stores,
    and no result word waits to be sent. IDLE is 1 while a reduction cut at
    4,096 k-steps waits for its later words, once the buffer is empty and
    its block is sent.

DEPTH
    Set when a reduction is cut at 4,096 k-steps (section 3). It stays set
    until software writes 1 to it or the core is reset.

REDUCTIONS
    Counts the k-steps issued with the last flag. It wraps at 2^32.

REVISION
    The revision of this register map, 2 (1 in release 2.0).

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asynchronous to ``clk``. It is synchronized in both directions
by a two-stage synchronizer, so the core enters reset at the second or third
rising ``clk`` edge after ``rst_n`` falls. After ``rst_n`` rises, the core
carries out accesses from the fourth edge and the first fill transfer can
take place at the fifth. Where a synchronizer resolves late, each is one
edge later. The tiles leave reset at the same edge as the rest of the
core. A fill or result transfer at an edge before the core enters reset
completes normally, and its word is then discarded by the reset. From the
edge at which the core enters reset until it leaves it, ``fill_ready`` and
``res_valid`` are 0, and every port output changes only at ``clk`` edges.

The core reset clears every buffer, reduction, store, result and register
of the core. It leaves the APB side running. An APB access that reaches the
core while it is in reset ends with ``apb_pslverr`` = 1 and has no effect.

The core reset reaches every tile within 4 rising ``clk`` edges after
``rst_n`` falls. Each tile's ``rst_n`` input (section 8.1) then stays low
until the third or fourth edge after ``rst_n`` rises.

``rst_n`` must stay low for at least 16 ``clk`` cycles.

6.2 APB reset
-------------

``presetn`` is synchronized to ``pclk`` in the same way, and the register
file also synchronizes it to ``clk`` through a two-stage synchronizer of its
own. While the APB side is in reset, ``apb_pready`` and ``apb_pslverr`` are
0, and the core keeps running, filling and sending results.

The core carries out no access from the third rising ``clk`` edge after
``presetn`` falls (the fourth where its synchronizer resolves late) until
the APB side has left reset. Of the accesses that meet the APB reset, one
whose edge (section 5.1) comes before that edge is carried out exactly
once, and a later one is dropped and has no effect. The end of either is
lost with the APB reset. An access whose setup phase ends more than one
``clk`` cycle after ``presetn`` falls is always dropped. An access is never
carried out twice. The first access after the APB side leaves reset is
carried out normally, possibly after more wait states.

``presetn`` must stay low for at least 4 ``pclk`` cycles.

6.3 Both resets
---------------

At power-up ``presetn`` must fall no later than ``rst_n`` rises. With both
resets low for their minimum lengths, from any start state, the cluster
then reaches the state above, with every control output known, and in
four-state simulation every register also reads its reset value. The order
in which they are released is free.

7 Scan
======

In scan shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 10 ns. Chains 0 to 31 are the tiles' (chain ``4t + i`` is chain i of tile
t), chains 32 to 38 are the top's core-domain chains, and chain 39 is the
APB-domain chain. Every scan flop inverts, so a chain with an odd number
of flops delivers its input inverted at scan_out and one with an even number
delivers it true.

8 Tile
======

8.1 Ports
---------

The tile's ports are listed in the following table. All are synchronous to
``clk``.

==========  ======  =====  ========================================================
Port        Dir     Width  Function
==========  ======  =====  ========================================================
clk         in      1      Core clock
rst_n       in      1      Synchronous reset, active low, from a register in the top
op_valid    in      1      The k-step on op_a and op_b is valid
op_first    in      1      First k-step of a reduction
op_last     in      1      Last k-step of a reduction
op_a        in      100    A rows 0 to 3, element r at [25r+24:25r]
op_b        in      100    B columns 0 to 3, element c at [25c+24:25c]
pp_valid    out     1      pp_data holds a result column
pp_data     out     192    Rows 0 to 3 of one column, row r at [48r+47:48r]
scan_en     in      1      Scan shift enable
test_mode   in      1      Test mode
scan_in     in      4      Scan chain inputs
scan_out    out     4      Scan chain outputs
==========  ======  =====  ========================================================

An operand element is ``{sum[8:0], high[7:0], low[7:0]}``, where sum is the
9-bit sum of the sign-extended slices. op_first and op_last are read only
with op_valid. A one-deep reduction has both set. A k-step with op_valid = 0
is a bubble and changes no bank.

rst_n is sampled at every edge. From the first edge that samples it low,
pp_valid is 0, k-steps are dropped, and a reduction cut by the reset yields
no words. One cycle of reset is enough, and the top holds it for longer.

8.2 Rules for the sender
------------------------

- Two k-steps with op_last must be at least COLUMNS cycles apart.
- A reduction's first k-step has op_first, and the next reduction's first
  k-step may follow its last k-step in the next cycle.

8.3 Results
-----------

For every k-step with op_last, the tile sends COLUMNS consecutive words with
pp_valid = 1, columns 0 to COLUMNS-1 in order. Row r of column c is the
48-bit signed sum of ``a(r) * b(c)`` over the reduction, with
``a = high * 2^7 + low``. The first word leaves 8 cycles after the edge that
registers the last k-step at the tile's inputs (limit 10).

pp_data holds its value while pp_valid is 0. It changes only at an edge that
registers pp_valid = 1, where it takes the word sent, and at the first edge
that samples rst_n low, which may still load a column of the reduction that
the reset cuts. Between words pp_data therefore shows the last word sent, or
that column after a reset. It is undefined from power-up until the first edge
that samples rst_n low. The output registers are clock-gated to hold the
value, so that the 192 wires from the north edge to the store's input
register in the top do not toggle between words.
