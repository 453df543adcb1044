.. ============================================================================
.. 2026-12-26-release-2.0.rst  New outlines and a new cluster base
.. ============================================================================

=================================================
Release 2.0: new outlines and a new cluster base
=================================================

1 Starting point
================

Release 1.4 (figures of commit 1b279f4) was signed off at both levels. Its
tile was the recovered tile on release 1.3's outline, 6,802.4 um2 of die
at 61.49% routed, which is 6.5 points under the specification's 68%. Its
cluster was release 1.3's layout, 135,037.6 um2 of die, made as the
revision 1 ECO on release 1.2's routed layout and timed with the recovered
tile's views. The cluster's sign-off read +4.3 ps of setup at SS and +3.5
ps of hold at FF, and the flat timing across both levels +1.9 ps and +3.8
ps.

Release 2.0 lays out both levels again from one RTL of record. The tile's
outline is derived anew from its routed cells, the cluster is laid out
around the new tile, and both levels carry spare cell groups
(*Norham-GEMM cluster specification*, sections 8.5 and 8.6). The release
1.2 rebuild, the revision 1 ECO chain and the recovered tile's own flow
are retired, so the cluster no longer rests on an ECO.

Unless stated otherwise, the figures below come from the working build at
THREADS=8. Both final layouts were built again at THREADS=4 and repeat byte
for byte (tile final DEF e73c6409..., cluster final DEF 2d25597e...).

2 RTL of record and the four-state fix
======================================

Register map revision 1 was folded into the RTL, the model and the
cluster bench from its patch, and the recovered tile's files became the
tile's RTL (commit f972a53). The cluster bench now equals the locked bench.

The locked bench's control test failed in four-state simulation at seeds 3,
4, 5, 6, 7, 8, 13, 15 and 16 of 1 to 16. At seed 8 the core's reset was
released at clk edge 24 while the APB bridge's own reset had crossed one
pclk edge only, so the synchronized copy of the bridge's reset state was
still unknown and unknown accesses reached the register file. presetn is
now also passed through a two-stage synchronizer into clk
(u_registers.u_apb_reset_sync), and the core counts the APB side as in
reset from two clk edges after power-up (commit 4acbaef). The detail is in
*Norham-GEMM cluster specification*, sections 4.8, 6.4 and 6.5.

``make four-state-control`` now passes at seeds 1 to 16 (9 s), and its
fault run misses at the same nine seeds. The cluster's whole sign-off run
(section 5) caught 30 of 30 mutants and 19 of 20 control mutants (survivor
90, tile_rst_n_q[0] stuck at 1), with 100% of lines and branches covered.

3 Tile
======

3.1 Outline
-----------

A first layout at 1,000 sites by 398 rows held 3,912 um2 of cells and
taps, a routed utilization of 67.41%, under the band of 67.5 to 69.0%
aimed at. The outline was derived again from that figure as in
*Norham-GEMM cluster specification*, section 8.5, and became 992 sites by
398 rows (die 55.728 x 109.620 um, 6,108.9 um2). The layout then read
68.22%, and 68.49% with the four spare groups. Release 1.4's power
recovery step was removed with the old flow, since it had resized 2,743
cells for 0.00 mW.

3.2 Clock tree slew
-------------------

With release 1.4's tree settings (-max_slew 55) the new outline's tree
missed the project's slew limit at SS:

::

    MISS  clock slew 68.787819 ps at clkbuf_2_0__f__04645_/A, 4 of 5608 tree pins over 60 ps

A tighter -max_slew 45 gave 50.6 ps, but with the spare groups in place
the routed tree read 59.5 ps at clkbuf_2_1__f_clk/A, too close to the
limit to leave room for the final extraction. A trim stage was added. It
sets the threshold flavor of each of the tree's upper four levels as a
whole, and of the mixes under 55 ps keeps the one with the fewest SLVT
buffers (*Norham-GEMM cluster specification*, section 8.8):

::

    tree slew before trim 59.5 ps, levels L L L L
    tree slew after trim 53.7 ps, levels L L SL R

The final layout's clock report reads 53.7 ps at SS and a sink skew of
17.5 ps.

3.3 DRC places and the record
-----------------------------

The tile's first whole sign-off run failed two checks:

::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (12.18, 35.77) in gemm_tile,
         (17.87, 95.72) in gemm_tile; stock blocks have none
    fail core_area_um2: 5756.4, recorded as 6429.2 (within 129)
    fail die_area_um2: 6108.9, recorded as 6802.4 (within 136)

The final stage now routes again the nets of the cells at the places
listed in flow/tile/drc_places.txt (7 nets), and ``signoff run --only
drc`` then passed. The record check failed because the recorded areas
were those of release 1.4's outline. A whole run with ``--record`` renewed
them and ended in SIGNOFF PASS gemm_tile with 27 checks passed. The DRC
deck ran on 36 of the die's 66 windows in both runs, so the other 30
windows were not checked.

3.4 Equivalence with spare groups
---------------------------------

The equivalence check of the tile's final netlist against the RTL ended
without an answer after 392 s, because the spare groups' flops have no
partner in the RTL. The netlist copy for the check now leaves out the
spare groups (spare_*). A spare flop output that the next flop's scan input
still reads is tied to 0, which scan_en at 0 never selects. The proof then
passed in 30 s (commit 48abcc0). The cluster's final netlist is proved in
``make signoff`` the same way (29 s in the clean run, section 6).

3.5 Power and glitches
----------------------

``make tile-power-breakdown SIGNOFF_MW=22.794`` first stopped on eight
registers that belonged to no unit, the spare groups' flops, which now
form a unit of their own. On the final tile it counts 23.072 mW against the
sign-off's 22.794 mW (+1.22%). As in release 1.4 the difference lies in
the flow's extraction. The main lines of the breakdown are listed in the
following table, at TT on the tile bench's workload run (seed 1).

================================  =====  ========  =========  =======  ========
Class                             Cells  Internal  Switching  Leakage  Total mW
================================  =====  ========  =========  =======  ========
Clock tree buffers and inverters  529    2.219     2.629      0.0015   4.849
Flops, clock pin                  4602   5.566     0.000      0.0013   5.567
Flops, data and output            4602   2.704     1.749      0.0000   4.453
Combinational logic               22348  2.463     4.364      0.0188   6.845
Clock gates and other buffers     2212   0.373     0.977      0.0069   1.356
Total                             29691  13.325    9.718      0.0285   23.072
================================  =====  ========  =========  =======  ========

The fifth line holds the clock gates and the port, hold and timing-repair
buffers.

``make tile-glitch-estimate`` gives about 2.4 mW of glitch power on the
same run (1.25 mW in the multipliers' logic, 1.12 mW in the accumulate
adders'), against 2.7 mW estimated on release 1.4's tile. The multipliers'
logic toggles 1.31 times as often with delays as without, the adders'
1.60 times. Sign-off counts no glitches.

4 Cluster runs
==============

The cluster was laid out again from the RTL of record. Each run below is
``make cluster`` from the floorplan or from the stage that changed, about
7 minutes at 8 threads. Flow figures are the flow's own at the end of the
final stage, setup at SS and hold at FF. Flat figures are the project's
flat timing check with the eight routed tiles. Sign-off figures come from
``signoff run --only slack,electrical`` on that run's layout, where it was
run. The runs are listed in the following table, in ps.

=====  ============================================  ======  =====  =============  =============  ==============
Run    Change                                        Util.   Tree   Flow setup /   Flat setup /   Sign-off setup
                                                             slew   hold           hold           / hold
=====  ============================================  ======  =====  =============  =============  ==============
1      Target 63%, release 1.4's margins             62.95%  70.5   +3.3 / +4.7    Not run        +3.9 / +2.9
2      Target 64%, setup margins 20, 15 and 12,      64.05%  52.4   +11.2 / +8.9   +4.1 / +8.1    +13.7 / +8.2
       hold margin 12, tree driver swap
3      Last repair's setup margin 18                 \-      52.4   +17.1 / +8.9   -1.7 / +8.1    Not run
4      Hold buffers barred from setup and slew       \-      52.0   +2.6 / +13.7   -17.5 / +8.1   Not run
       repair
5      Hold margin 8, one hold buffer trimmed per    64.20%  51.9   +13.6 / +12.9  +8.2 / +8.1    +17.0 / +12.7
       input path under 20 ps of setup
Trial  Run 5 with placement repair aimed 10 ps past  \-      53.0   +8.0 / +7.7    -14.8 / +2.7   Not run
       zero
=====  ============================================  ======  =====  =============  =============  ==============

The tree slew is the project's clock report at SS, in ps, against its limit
of 60 ps. Utilization is the routed figure of the layout figures check,
and was not read on runs 3, 4 and the trial.

Run 1. The floorplan derived a core of 530.064 x 225.720 um at a target of
63%, and repair kept release 1.4's margins (setup 10 ps after the tree, 5
ps on global routes and 2 ps in the last repair, hold 10 ps and 8 ps, and
in the last repair only where hold failed). The layout closed with little
room. The clock report missed, which stopped make after the final layout:

::

    MISS  clock slew 70.541992 ps at clkbuf_12_12_0_clk/A, 2 of 15012 tree pins over 60 ps

Sign-off read +3.9 ps of setup at SS on res_ready to result_stall_q and
+2.9 ps of hold at FF on g_tile[0].u_store.u_read.q[203] to
g_tile[1].u_store.data_valid_q. The worst setup paths were all port
paths: res_ready to result_stall_q (+3.9 ps), scan_in[2] into tile 0 (+7.6
ps) and fill_data[28] to the fill port (+10.8 ps). The scan_in path carried
153 ps of hold buffers inside the tile, an HB4 of 116 ps at SS among them,
which the tile's own flow had put in for its input hold at a minimum input
delay of 0. The cluster's repair can't remove them.

Run 2. The core target went to 64%, one point over the specification's 63%
and inside the layout figures band (core 530.064 x 221.940 um). The setup
margins were raised to 20, 15 and 12 ps, global route hold repair to 12
ps, and the last repair now raises hold to 7 ps wherever it is under 7 ps,
since sign-off reads hold about 2 ps lower than the flow. The repair stage
moves a tree driver to a faster flavor where the extracted slew passes 55
ps. Sign-off read +13.7 ps of setup (res_ready to u_fifo.out_valid_q) and
+8.2 ps of hold (spare_13_flop1 to g_pair[1].u_broadcast.q[24], a scan
path), and its clocks check passed 16 of 16 items, port skew included.
The flat check read only +4.1 ps on the same res_ready path, which carried
two hold buffers of 84 ps at SS. The flat check's reference register is a
tile register, since it counts from the mean arrival over both levels'
registers and three quarters of them are the tiles'. Its clock
reconvergence credit on that output path is 15 ps, against the cluster
sign-off's 45 ps.

Run 3. The last repair's setup margin was raised to 18 ps. The flow read
+17.1 ps, but the flat check missed:

::

    MISS  func/setup/slow                WNS     -1.7 ps, TNS       -1.7 ps  (top on tile views 17.1 ps, tile alone 17.0 ps)

The path was u_fifo.select_q[7] to res_data[252]. It held an HB1 hold cell
that setup repair had taken as a plain buffer, 33.7 ps at SS.

Run 4. The hold buffers HB1 to HB3 were barred from setup and slew repair
at every stage. The flow's setup fell to +2.6 ps and the flat check to
-17.5 ps (into the tiles -4.3 ps, at a scan input in tile 1). The worst flow
path, scan_in[34] to g_lane[6].u_fill.u_port.q[1], carried an HB2 and two
HB3 (219 ps at SS) and still had 36.5 ps of hold at FF. Hold repair after
the tree and on global routes pads the input paths for the spread between
the early and late clock arrivals of the port's reference register and the
capturing one, and setup repair could no longer shorten that padding.

Run 5. Global route hold repair went back to 8 ps. On each input path with
under 20 ps of setup, the last repair removes the slowest hold buffer whose
delay at FF the path's hold slack covers with 9 ps to spare. It removed
211 buffers. The flow read +13.6 ps and +12.9 ps, the flat check +8.2 ps
of setup (into the tiles) and +8.1 ps of hold, and sign-off +17.0 ps and
+12.7 ps. This is the released layout (commit 4e8e337, final DEF
2d25597e...). Its worst setup path at SS is scan_in[22] into tile 5's
scan_in[2], the kind of path that in run 1 carried the tile's own hold
buffers, and its worst hold path at FF is a scan path between two
registers of tile 1's store reader.

Trial. The stage health check reads -3.4 ps of setup after placement with
ideal clocks, on a port path of the result port. A placement repair aimed
10 ps past zero cleared it (+60.7 ps placed), but detailed routing then
took 17 minutes against 3, with over 100 violations for most of its
rounds, and the final layout read +8.0 ps and +7.7 ps in the flow. The
flat check missed by 14.8 ps at scan_out[2] and read +2.7 ps of hold. The
change was reverted, and rebuilding run 5's inputs gave its final DEF byte
for byte. The placed miss stays in signoff/pending with its figure, since
the tree and the later repairs close it.

Layout figures of run 5 (``make layout-figures``) were the tile at 68.49%
and the cluster at 64.20% (cells 8,862 um2, taps 290 um2, blocks 66,376
um2, core 117,642 um2). Every channel measures 11.664 um and holds no cell.
SLVT is 15.33% of the tile's cells by the netlist count of the check, and
5.60% of the cluster's. The spare check found 40 groups, with worst
distances of 26.92 um at the register file, 23.44 um at the sequencer,
28.71 um at the fill port and 31.30 um at the result port. The spare cells
are 0.67% of the cluster's 65,682 placed components (1.66% of its 26,503
synthesized cells) and 0.15% of the tile's. The sources check found 222
VDD and 216 VSS feed points.

5 Sign-off figures
==================

Both levels were run through the whole sign-off with ``--record`` on the
working build, the tile on the flow of commit 1ca64d0 and the cluster on
run 5's layout (the flow of commit 4e8e337). The tile passed. The cluster
failed on one DRC marker and passed every other check:

::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (316.20, 7.97) in gemm_cluster; stock blocks have none
    SIGNOFF FAIL gemm_cluster (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, faults, record

The marker breaks the rule that the tile's first run broke, and the router's
own check did not see it (the sign-off's routing check counts 0
violations). The tile's fix applied here too: the place went into the
cluster's DRC places list (commit 0cac6d3), and the last repair routes the
nets of the cell there again. The repair stage then rerouted 14 more nets
than before, and the final DEF changed from 2d25597e to e519b465. On that
layout, ``signoff run --only slack,drc,routing`` passed all three checks
(setup +19.8 ps at SS, hold +12.8 ps at FF), and the flat check read +8.2
ps setup and +8.1 ps hold as before. The deck ran on 260 of the cluster's
1,296 windows.

Then ``make -j 6 signoff THREADS=8`` ran on a fresh clone of commit
cbcfe79 with an empty build folder. It built the same layouts byte for
byte (tile e73c6409, cluster e519b465) and ended both whole runs in
SIGNOFF PASS:

::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS gemm_cluster: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own
checkout. The cluster's recorded figures came from the run before the DRC
place and were met within the record's 2%. The cluster's figures below
are those of the clean run, the tile's those of both runs (they agree).

The main figures of the clean run are listed in the following table, with
release 1.4's in parentheses.

=================================  =======================  =========================
Figure                             Tile                     Cluster
=================================  =======================  =========================
Whole run                          SIGNOFF PASS (27         SIGNOFF PASS (30
                                   passed)                  passed)
Power at TT, peak workload         22.79 mW (22.87)         420.19 mW (417.87),
                                                            estimate
Internal, switching, leakage       13.32, 9.45, 0.029 mW    207.04, 20.17, 3.42 mW
Clock, sequential, combinational   5.01, 9.96, 7.83 mW      12.86, 22.42, 17.18 mW
Setup, SS                          +24.3 ps (+24.2)         +19.8 ps (+4.3)
Hold, FF                           +7.5 ps (+7.9)           +12.8 ps (+3.5)
Clock skew                         17.0 ps (16.7)           38.9 ps
Clock latency, SS                  245.8 ps (234.2)         452.2 ps
Port skew                          12.3 ps (9.7)            10.7 ps (15.4)
Static drop, VDD / VSS             0.263% / 0.270%          1.472% / 1.547% (1.471% /
                                   (0.265% / 0.240%)        1.657%), estimate
Utilization                        68.49% (61.49%)          64.20% (62.95%)
Die                                6,108.9 um2 (6,802.4)    124,214.4 um2 (135,037.6)
Wire length                        115,508 um (116,400)     721,553 um (703,606)
Router violations, DRC markers     0, 0 (0, 0)              0, 0 (0, 0)
Synthesized cells                  27,088 (27,088)          26,503 (26,689)
Placed cells                       29,691                   65,648
=================================  =======================  =========================

Release 1.4's figures are those of *Tile power recovery, release 1.4*,
section 5, and of its recorded sign-off figures. Its tile's clock skew and
latency come from release 1.4's whole tile run with ``--record`` on its
working build, and its cluster's were not recorded. The cluster's power
counts each tile at the 22.79 mW of the tile's own run. The drop limits
are 0.5% at the tile and 1.9% at the cluster. The tile's worst drop lies
at the clock buffers clkbuf_0__04631_ and clkbuf_0__04649_, the cluster's
VDD drop at an operand buffer macro of lane 6 and its VSS drop at cell
_38971_ (316.899, 22.14 um).

The slack of both runs in each mode and corner is listed in the following
table, in ps.

=============  ===========  ==========  =============  =============
Mode, corner   Tile setup   Tile hold   Cluster setup  Cluster hold
=============  ===========  ==========  =============  =============
func, SS       +24.3        +31.6       +19.8          +38.4
func, TT       +179.3       +18.4       +115.3         +23.5
func, FF       +223.6       +7.5        +163.3         +12.8
shift, SS      +9,344.3     +31.6       +106.1         +38.4
shift, TT      +9,499.3     +18.4       +277.3         +23.5
shift, FF      +9,543.6     +7.5        +375.7         +12.8
=============  ===========  ==========  =============  =============

The tile's worst setup path at SS is the accumulate loop,
g_row[0].g_column[1].u_cell.u_sum.product[0] to bank_sum[26] of the same
cell, and its worst hold path at FF a scan path in lane 0. The cluster's
worst setup path at SS is scan_in[22] into tile 5's scan_in[2], the kind of
path that in run 1 carried the tile's own hold buffers, and its worst
hold path at FF a scan path between two registers of tile 1's store
reader (g_tile[1].u_store.u_read.q[82] to q[35]). In shift mode the
cluster's setup is set by the path from the APB bridge's request register
to the register file's response register.

Paths that touch the operand buffer and store macros are timed on the
project's typical-only models, and the macros' power is the count given to
the sign-off command, so the cluster's power and drop and the slack of
those paths are estimates.

6 Release runs, drop and hand-off
=================================

The project's own checks of the clean run all passed, among them the flat
check (setup +8.2 ps into the tiles, hold +8.1 ps at FF), the layout
figures, the spare check (worst 31.3 um, result port), the sources check,
the view check of the hand-off views (64 of 64 figures within 5 ps or 3%),
the equivalence of the cluster's final netlist (29 s) and the IR checks
below.

The drop at each tile placement at 1.25 times peak, with the memories at
3 and 5 mW (``make ir-placements``), was at most 1.335% (tile 4, VSS;
release 1.4: 1.272%), and the top's own at peak 0.952% (VDD) and 1.045%
(VSS). The IR margin check read the cluster sign-off's drop as 1.472% and
1.547% against the project's 1.70%.

The bump-origin sweep on the sign-off's memory count ran in the clean run
(``make signoff``, eight sessions of four origins, six at a time). The
sweep with the memories at the specification's 3 and 5 mW ran afterwards
on the working build, whose layouts are the clean run's byte for byte,
with the clean run's sign-off records (``make ir-origin-sweep
IR_SWEEP_COUNT=specification IR_SWEEP_OUT=build/own2/ir_sweep_spec
CLUSTER_RECORD=... TILE_RECORDS=...``), at most five sessions at a time so
that the machine's memory held them beside the cluster's release run. Both
completed at all 32 origins. Their worst figures are listed in the
following table.

=============================  ==============  ==============  ====================  ==========
Memory count                   Top, VDD        Top, VSS        Worst placement       Origins
                                                               (1.25 times peak)     over
=============================  ==============  ==============  ====================  ==========
Sign-off's                     1.892%          1.842%          2.142%, tile 7, VSS   0 of 32
                               (50.0, 37.5)    (0.0, 37.5)     (0.0, 37.5)
Specification's (3 and 5 mW)   1.066%          1.266%          1.466%, tile 7, VSS   0 of 32
                               (50.0, 37.5)    (87.5, 37.5)    (0.0, 37.5)
=============================  ==============  ==============  ====================  ==========

Release 1.4's sweep on the sign-off's count read 2.040%, 2.024% and 2.254%;
the sweep on the specification's count last ran on release 1.2 (1.226%,
1.266%, 1.903%). One session of the second sweep failed to start when two
make calls in the same build updated the same content keys at once, and
was started again alone. The maps of each placement and of the worst
placement were drawn again (``make ir-maps`` in the clean build).

``signoff run --release`` ran at both levels on the working build, whose
final DEFs are the clean run's byte for byte, each into a folder of its
own. Both passed:

::

    SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_cluster: 31 passed; not applicable: antenna, rebuilt, faults

The cluster's release run had been started twice beside the clean run's
bump sweep and was stopped both times, when the machine's available memory
fell to about 1 GB, to keep the sweep's sessions; the third start, beside
the first sessions of the sweep on the specification's count, completed in
about 50 minutes.

CI's test command passed on a fresh clone of commit 5dd44b3 with an empty
home (``.ci/run``, exit 0 after 1,191 s), beside the clean run.

7 Not run or failed
===================

- The cluster's first whole sign-off failed on one DRC marker (section 5),
  which the DRC places list now reroutes; the clean run passed drc.
- The cluster's placed setup miss (-3.4 ps with ideal clocks) stays open
  (section 4).
- The DRC deck ran on 36 of the tile's 66 windows and 260 of the cluster's
  1,296, so the other windows were not checked.
- Runs 3 and 4 and the trial had no sign-off slack run, and run 1 had no
  flat check.
- The spare cells are 0.67% of the cluster's routed cells, under the 1 to
  2% asked; more groups were not tried, as they change the layout.
- The first cluster release run, started beside the clean run's bump sweep,
  was stopped twice to keep the machine's memory for the sweep's sessions.
