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

5 Release run
=============

``make -j 8 signoff`` ran on a fresh clone of commit 1b279f4 with an empty
build folder in 90 min and ended without error. It built release 1.3's
tile (GDS 466c9dd2..., release 1.1's to 1.3's) and release 1.2's cluster,
whose final DEF and GDS passed the digest check against release 1.2
(``eco/release-1.2.sha256``), then the revision 1 ECO, whose final DEF
(8cede09b...) is release 1.3's byte for byte, and the recovered tile
(final DEF d69825e6..., equal to the working build's), whose abstract
equals release 1.3's and whose budgets file ``make budgets-check`` wrote
again from the two layouts without a difference. A first clean run, of
commit 9a8f3b3, ended in SIGNOFF FAIL at the cluster on its DRC and LVS
checks (``gemm_tile is not drawn as in its library``): the revision 1
cluster's GDS still merged release 1.3's tile. It now merges the recovered
tile's (commit 1b279f4); that run's other checks all passed, with the
figures below.

============================  ==================  ==================================
Figure                        Tile                Cluster, revision 1
============================  ==================  ==================================
Whole run                     SIGNOFF PASS (27    SIGNOFF PASS (30 passed, frozen
                              passed)             among them)
Release run                   SIGNOFF PASS (27    SIGNOFF PASS (30 passed)
                              passed)
Power at TT, peak workload    22.87 mW (27.32)    417.87 mW (453.38)
Setup, SS                     +24.2 ps (+25.3)    +4.3 ps (+4.3)
Hold, FF                      +7.9 ps (+7.8)      +3.5 ps (+3.5)
Port skew                     9.7 ps (3.2)        15.4 ps (15.4)
Static drop, VDD / VSS        0.265% / 0.240%     1.471% / 1.657% (1.491% /
                              (0.464% / 0.442%)   1.690%)
Utilization                   61.49% (68.6%)      62.95% (62.95%)
SLVT share of cells           19.9% (10.8%)       9.25% (9.25%)
Synthesized cells             27,088 (27,698)     26,689 (26,689)
Flops                         4,594 (5,764)       -
============================  ==================  ==================================

The tile's utilization fell 7.1 points with its 1,170 flops fewer, to 0.34
points over the floor of the project's band (61.15%, the tile's cells in the
largest outline the goal allows), and its SLVT share rose from 10.8% to
19.9%, under the 28% limit: the one-cycle multipliers took faster cells.
The tile's worst setup path at SS is u_south.g_stage[1].stage_b[1] to
g_row[0].g_column[1].u_cell.u_low.product[14] (+24.2 ps), a one-cycle
multiplier, and its worst hold path at FF an input port to its register.
The cluster's worst paths are release 1.3's: scan_in[33] to a fill port
flop's scan input at SS, u_registers.u_scratch.q[28] to
g_lane[1].u_buffer.write_address_q[0] at FF. The cluster's drop fell with
the tiles' current.

Every project check of the run passed: the budgets check (the committed
budgets equal those written from the two layouts), the ECO's equivalence on
the routed netlist (``revision1_final: exit 0 after 27 s``), scan shift
(tile 4,594 of 4,594 flops; cluster release 1.2 with the recovered tile's
netlists 48,578 of 48,578 and revision 1 48,654 of 48,654), the four-state
reset at both levels and on revision 1, layout figures, flat timing in
both modes (setup +1.9 ps at SS, hold +3.8 ps at FF; into the tiles +16.6
ps of setup at SS and +11.2 ps of hold at FF), the drop at each placement
(worst 1.272% at 1.25 times peak, tile 1 VDD, on the specification's
count), the drop margin (1.471% and 1.657% against 1.70%), the feed table,
the view check (64 of 64 figures) and the bump sweep on the sign-off's
count (worst top 2.040%, worst placement 2.254% at 1.25 times peak, 0 of 32 origins over a limit). ``make tile-power`` ran at commit 9a8f3b3 on the same
tile (23.40 to 23.42 mW a tile in the cluster bench's peak window). The
sweep on the specification's count (memories at 3 and 5 mW) was started
after the run, beside the release runs: one of its eight sessions was
killed by the machine's memory limit (4.3 GB each, with ``make ir-maps``
running too), and the rest were stopped to keep the cluster's release run,
so it has no figures.

6 Not done
==========

- The tile's views were not kept within the view check's 5 ps or 3% of
  release 1.3's (942 of 1,234 table entries at SS differ by more); the
  cluster's sign-off and flat timing with the new views stand instead
  (*Norham-GEMM cluster integration*, section 2.2).
- Fixes 1 and 2 were measured on trial layouts whose pins the placer
  chose, before the pins were copied from release 1.3's abstract; only fix
  3 was measured in the final flow.
- The bump sweep with the memories at 3 and 5 mW was not completed (see
  section 5).
- No finer enable of the bank registers was tried, and no glitch fix:
  sign-off counts no glitch power.
- The four-state unknown after the power-up reset was traced and judged in
  simulation runs by hand (specification, section 4.8); no netlist was
  simulated four-state, and the reset order that the argument assumes is
  not yet a requirement of the specification.
