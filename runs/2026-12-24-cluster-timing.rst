.. ============================================================================
.. 2026-12-24-cluster-timing.rst  Top RTL fixes for placed and tree timing
.. ============================================================================

========================================
Top RTL fixes for placed and tree timing
========================================

1 Starting point
================

The cluster flow at commit b05ffbf (top RTL at 482e124) reached the clock
tree with a worst setup slack of -137.6 ps at SS and a TNS of -27.6 ns. The
placed layout missed by -149.6 ps. Hold at FF was +5.1 ps. The worst
endpoints fell into a few groups, each with one cause in the RTL.

.. code-block:: text

   g_tile[7].u_feed.g_stage[0].u_operands.q[41]/D  -149.57  (placed)
   u_sequencer.look_three_q/D                       -79.08  (placed)
   g_tile[1].u_store.read_address_q[2]/D            -75.96  (placed)
   res_ready -> u_fifo.out_data_q[203]/D           -137.65  (tree)

2 Causes and fixes
==================

A broadcast
   Lane 0's read register drove the A operands of all eight tiles across
   up to 300 um, and the feed registers' gate enable came from one register
   in the middle. One A register per tile pair now stands between the
   middle and the pair, the B lanes wait one edge in a delay register
   beside their macros, and each gate's enable is registered beside it. A
   k-step reaches the tiles one edge later, so a result leaves one cycle
   later (commit 12917d4).

Result port
   res_ready arrives 340 ps into the cycle and selected the hold of all 256
   output flops. The port now has two registers that take turns behind a
   registered select held in eight copies. A register is refilled one edge
   after its word is taken, so res_ready reaches 11 flops and only chooses
   between two next states formed from registers (commits 44a6049,
   3f19ac5).

Sequencer lookups
   The flags two and three words ahead were looked up through a 128-way
   select behind a pointer that fanned out across the die. The lanes now
   take the read address from west and east copies of the pointer, and the
   lookups take two cycles through a registered window of two rows
   (commit e28a343).

Store read address, register file, slice sums
   The next store address is held ready in a register (b01f918). The
   register file has a reset synchronizer of its own beside it instead of a
   wire from the middle of the south edge (91fcf5c). The slice sums are
   split at bit 4 with both upper halves formed ahead of the carry, which
   was checked against all 65,536 input pairs (2fd15ab).

3 Results
=========

The worst slack of each group of endpoints before and after the fixes is
listed in the following table, in ps at SS. The "before" figures are from
the trial at 482e124, the "after" figures from the last trial run on the
fixed RTL (placement and clock tree of the committed flow, 4 threads).

=====================================  =======  =======  =======  =======
Endpoints                              Placed   Placed   Tree     Tree
                                       before   after    before   after
=====================================  =======  =======  =======  =======
A operand registers (feed, pair, B)    -149.6   +69.3    -71.3    +21.8
Flops reached by res_ready             \-       +40.8    -125.1   +8.8
Sequencer                              -79.1    -12.7    -81.2    +73.1
Store read address                     -76.0    +198.3   +79.0    +107.5
Lane write registers                   -34.3    +59.1    -0.1     +27.2
Register file                          +22.5    +16.7    -45.0    +36.7
res_data port                          +64.7    -20.1    -19.5    +46.5
Feed registers to tile pins            +189.6   -36.3    +110.2   +16.2
=====================================  =======  =======  =======  =======

After the tree, every functional endpoint of that trial met timing. The
worst figure left was -54.6 ps (TNS -192.8 ps), all of it on the scan ports
of the tiles (scan_in into a tile, scan_out[15] out of one), which are
timed in the functional mode against the same 340 ps budget as the other
ports.

The cluster bench passed all eight runs after each fix, with k256_mac_pct
100 (start-up 88 cycles, one more than before, drain 32) and tile_busy_pct
100. The mutants passed (29 of 30 caught in the general draw and 19 of 20
in the control draw) with no new survivor. The four-state reset check
passed, and its fault patch was moved to a register of the new result port.

4 Open
======

Placed slack swings by tens of picoseconds between runs on the same RTL:
-36.3 ps, -112 ps and -160 ps came from three placements of nearly the
same netlist, most often on a long wire that placement repair drove with a
hold buffer. Hold buffers are now barred from placement repair. The tile's
scan ports are listed in signoff/pending while they miss.
