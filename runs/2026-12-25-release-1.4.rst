.. ============================================================================
.. 2026-12-25-release-1.4.rst  Tile power recovery, release 1.4
.. ============================================================================

==================================
Tile power recovery, release 1.4
==================================

1 Starting point
================

Release 1.3 (figures of commit d63915f) was signed off at both levels. Each
tile drew 27.32 mW at the sign-off's peak workload (TT, the tile bench's
workload run, seed 1), eight of them 218.6 mW of the cluster's 453.38 mW.
Release 1.4 lowers the tile's power at the same function, latency, outline,
pins and abstract, so that the cluster keeps release 1.3's layout: release
1.2's layout rebuilt byte for byte, then the revision 1 ECO. The benches
were locked for the whole job and did not change.

2 Where the power went
======================

The breakdown below is ``make tile-power-breakdown`` on release 1.3's
routed tile, with the activity of the tile bench's workload run (seed 1)
simulated on the routed netlist and the flow's extracted parasitics, at TT.
It totals 27.596 mW against the sign-off's 27.321 mW (+1.0%). Internal and
leakage power agree to 0.01%, and the whole difference lies in switching
power: the flow's SPEF holds 17.08 pF of wire, the sign-off's own
extraction 15.29 pF. The same session on the sign-off's SPEF gave 27.322 mW
(a run by hand, not a target). Toggles are per clock cycle and output net.

================================  =====  ========  =========  =======  ========  ==========
Class                             Cells  Internal  Switching  Leakage  Total mW  Toggles/cy
================================  =====  ========  =========  =======  ========  ==========
Clock tree buffers                738    3.291     3.343      0.002    6.636     1.719
Clock gates                       69     0.166     0.153      0.000    0.319     1.563
Flops, clock pin                  5764   7.729     0.000      0.002    7.731     1.623
Flops, data                       5764   3.628     0.000      0.000    3.628     0.307
Flops, output switching           5764   0.000     2.044      0.000    2.044     0.306
Combinational logic               21795  2.264     3.798      0.013    6.074     0.314
Port, hold and repair buffers     2288   0.279     0.873      0.012    1.164     0.22
Total                             30654  17.357    10.211     0.028    27.596    0.344
================================  =====  ========  =========  =======  ========  ==========

By unit, logic counted with the registers that its output reaches first:

===================  =====  ========  =========  =======  ========
Unit                 Cells  Internal  Switching  Leakage  Total mW
===================  =====  ========  =========  =======  ========
Multipliers          12531  6.872     3.990      0.011    10.873
Accumulate adders    8688   0.872     1.262      0.010    2.143
Bank registers       1536   3.269     0.514      0.000    3.783
Operand registers    1702   2.332     0.620      0.001    2.953
Drain muxes          1522   0.126     0.061      0.001    0.187
Recombination lanes  3241   0.243     0.105      0.003    0.350
Control              221    0.140     0.008      0.001    0.149
Clock tree           807    3.457     3.496      0.002    6.955
Port buffers         406    0.046     0.156      0.000    0.202
===================  =====  ========  =========  =======  ========

The flops' clock pins were the largest single line (7.73 mW), and the
clock tree the next (6.64 mW in 738 buffers for 5,764 sinks, a leaf buffer
for every 9.7 sinks). Inside the multipliers, the carry-save registers
between reduction and final addition (1,360 flops) drew 2.25 mW on their
clock pins alone, more than the accumulate adders' logic. The lanes, drain
muxes and control, which are clock-gated and work only while a column
drains, drew 0.69 mW together: they toggle at 0.05 per cycle and are not
worth more gating.

No register group is loaded every cycle with a value that is not used. The
bank registers take an unchanged value at 74% of their edges (the upper
bits of an accumulator move only on carries and sign changes), 1.84 mW of
their clock pin power; their gate is already the column's valid bit, and a
finer enable would have to be formed from the sum, on the tile's slowest
path (product to bank, +25.3 ps). The operand and stage registers take an
unchanged value at half their edges, which is random data.

Glitches: ``make tile-glitch-estimate`` simulates the logic between the
registers of one array cell twice beside the tile on the same run, without
delays and with the typical corner's arc delays of the routed tile, and
scales the extra toggles to the 16 cells. Wire delays are left out. On
release 1.3 the multipliers' logic toggled 1.19 times as often with delays
and the accumulate adders' 1.69 times, about 0.91 mW of switching and a
rougher 1.0 mW of internal power in all. Sign-off counts no glitches, and
the target is its figure.

3 Fixes
=======

The fixes, each with the breakdown line that justifies it, are listed in
the following table. The estimates are worked from the breakdown above by
the rule given. The breakdown was completed after the first trial layout of
fix 1, so that estimate was not written before its run. The measures are
the sign-off's power check on the layouts named.

===  ===============================  ======================  ===========  ================
Fix  Change                           Breakdown line          Estimate     Measured
===  ===============================  ======================  ===========  ================
1    Multipliers in one cycle, lane   Multipliers' carry-     -5.2 mW      -3.76 mW (27.32
     delay register for latency       save registers, 1,360                to 23.56, trial
                                      flops: clock pin 2.25,               layouts A, B)
                                      data and output 1.34,
                                      their share of the
                                      tree 1.64 mW
2    Leaf clusters of 30 sinks        Clock tree buffers,     -1.3 mW      -0.90 mW (23.56
     within 40 um (20 um in 1.3)      6.64 mW, a leaf buffer               to 22.67, trial
                                      for 9.7 sinks                        layouts B, C)
3    Power recovery above 15 ps of    Combinational logic     -0.3 mW      0.00 mW (22.608
     flow setup slack                 and repair buffers,                  to 22.609, D, E)
                                      7.24 mW
===  ===============================  ======================  ===========  ================

Fix 1 came out below its estimate because the one-cycle multipliers' logic
drew 0.7 mW more than the two stages' (combinational 7.14 to 7.85 mW in the
sign-off's split), and the tree shed fewer buffers than its sinks. Fix 3
resized 2,743 cells in the final flow, 923 of them up, 215 down and 1,605
to another threshold, and gave nothing at TT, where leakage is 0.03 mW and
internal power hardly depends on the threshold. It stays in the flow. No
further recovery was tried: the tile's worst setup path at SS is now the
one-cycle multiplier (stage_b to u_low.product, +24.2 ps), and a lower
floor would give that margin away for a gain that fix 3 did not show.

The layouts: A is release 1.3's tile; B and C were trial layouts of the new
RTL whose pins the placer chose, with release 1.3's clustering (B) and the
new one (C); D and E are the final flow (released pins, budgets, trim) with
fix 2, without fix 3 (D) and with it (E). The final tile (section 5) adds
denser M5 straps to E, which costs 0.26 mW (22.609 to 22.871 mW).

4 What failed on the way
========================

Pins. The pin placer put 1,020 lines of the first recovered tile's abstract
elsewhere than release 1.3's, since its result depends on the netlist. The
recovered floorplan places every signal pin from release 1.3's abstract,
and ``make recovered`` compares the two abstracts byte for byte.

Port arcs. With the pins in place, the first recovered tile's timing views
differed from release 1.3's by up to 80 ps at a port (pp_data[161] 467.6
to 386.7 ps at SS, op_a[8]'s setup -10.2 to -80.4 ps), because the port
paths were placed and buffered anew. The cluster's slack check with those
views failed at SS (scan_in[7] into tile 1, -13.5 ps), and out-of-tile hold
at FF fell to +2.9 ps. A first set of per-port layout budgets, release
1.3's slack at each port less 5 ps in both directions, left the tile's own
flow at -7.8 ps setup and -9.2 ps hold, since no path could be both as
fast at SS and as slow at FF as before. The budgets now allow each port
the cluster's own least slack through that pin over the eight tiles, less
8 ps for the difference between the flow's extraction and the sign-off's
(18.9 against 13.2 ps at scan_in, up to 6 ps), and none is looser than the
common 250 ps and 0 ps. A version without that last rule left the tile's
sign-off hold at -14.3 ps (op_b[66]), since the tile alone is judged on the
common budgets.

Clock arrival. The cluster's flat port paths (res_data[169] +0.65 ps,
res_ready +1.68 ps at SS in release 1.3) count from the mean clock arrival
over the registers of both levels, and the tiles hold three quarters of
them, so the recovered tile's mean arrival may move by -1.0 to +2.0 ps at
SS. The tree builder's arrival came out 222 to 251 ps against release
1.3's 234.5 ps, and an extra buffer at the clock pin added 16 ps. The trim
stage now times every mix of RVT, LVT and SLVT over the tree's four upper
levels on the routed tile and keeps the one nearest 235.5 ps whose tree
slew stays under 57 ps. With leaf clusters of 20 sinks within 30 um no mix
came within the window (best 236.6 ps), and with a BUFx12f root no mix kept
the slew under 57 ps.

Drop. With leaf clusters of 30 sinks, the tile's sign-off read 0.539% on
VDD and 0.529% on VSS against its 0.5% share, at rows where leaf clock
buffers abut (clkbuf_leaf_32_clk, clkbuf_0__04636_, BUFx8 and BUFx16f, in
the middle of the array). M5 straps every 2.7 um in place of 5.4 um halve
the rails' run to a strap; the drop is now 0.265% and 0.240%. The supply
pins stay on M6, so the abstract is unchanged.

Hold at the input ports. The first final tile had +2.9 ps of flow hold at
FF on op_b[3] to its input register: the input paths lost about 5 ps from
global to detailed routes after route-stage repair to 8 ps. The last repair
now also runs where the routed slack is under 6 ps.
