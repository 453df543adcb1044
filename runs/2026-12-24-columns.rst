.. ============================================================================
.. 2026-12-24-columns.rst  Trial synthesis and the choice of COLUMNS
.. ============================================================================

==========================================
Trial synthesis and the choice of COLUMNS
==========================================

The first synthesis of the tile at full size, with COLUMNS at the planned 4,
gave fewer cells than the plan's estimate of 38,000 a tile. The tile was then
synthesized at 3 and 2 columns with the same script, SDC and libraries, only
the parameter changed on the command line. Every run used the SS corner, RVT
first with LVT and SLVT allowed, registers kept and same polarity.

The counts are listed in the following table (synthesis netlist, buffers and
ties included, scan not yet swapped in).

=======  ======  ======  =============================================
COLUMNS  Cells   Flops   Note
=======  ======  ======  =============================================
2        15,380  \-      trial only, flops not read
3        21,419  \-      trial only, flops not read
4        28,209  5,732   first RTL (commit e4e3401)
4        28,193  5,732   after the cell list barred clock inverters
=======  ======  ======  =============================================

Four columns come nearest to 38,000, and four is the top of the accepted
range of 2 to 4, so COLUMNS stays at 4. The shortfall of about 26% against
the estimate comes from the Baugh-Wooley multipliers with no constant or
duplicate bits stored, and from the lanes storing only the bits that the
recombination needs. Nothing was added to reach a size.

At 4 columns the synthesized tile has 14.1% SLVT cells (limit 28%), and the
cluster's own logic, with the tiles and macros as black boxes, has 21,657
cells with 2.4% SLVT. Synthesis's own estimate met 680 ps in the tile by
1 ps and missed it by 26 ps in the cluster, on the reset synchronizer's path
through the reset gate to res_valid.
