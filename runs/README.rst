.. ============================================================================
.. README.rst  Table of the layout and sign-off runs
.. ============================================================================

====
Runs
====

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command on a built
layout, with the commit it ran at. WNS and TNS are setup figures at SS, in
ps; hold is the worst hold slack at FF. Up to the sign-off rows they are the
flow's own figures with estimated or extracted wires; the sign-off rows give
the sign-off command's. Overflow is the global router's last count of tracks
over; DRC is the router's count of violations left (sign-off rows: the
sign-off DRC). Area is the design area over the core, macros included, at
the last stage reached.

All figures of the operand buffer and store macros rest on the project's
typical-only models with a 10% derate, and are estimates.

==========  ==================  =======  =============  ========  =========  ========  ========  ==============
Run         Commit              Level    Stage reached  WNS       TNS        Hold      Overflow  DRC, area
==========  ==================  =======  =============  ========  =========  ========  ========  ==============
Tile        7073188             tile     sign-off       +31.8     0          +8.2      0         0, 66.5%
Cluster 1   b05ffbf             cluster  route          -404.8    -121,127   -11.5     3         1,289, 62%
Cluster 2   6402358             cluster  route          -34.2     -591       +7.4      8         322, 62%
Cluster 3   9a50a6b             cluster  route          -23.4     -2,719     +2.5      15        183, 62%
Cluster 4   e090b47             cluster  route          -62.1     -4,866     +3.1      \-        3,675, 62%
Cluster 5   8632e06             cluster  route          -53.1     -481       +7.3      \-        176, 62%
Cluster 6   84d1ea1             cluster  route          -30.3     -3,897     +6.9      \-        126, 60%
Cluster 7   92a7d53             cluster  sign-off       +10.0     0          +8.2      34        5, 63%
Cluster 10  500ee04             cluster  sign-off       +6.45     0          +3.8      14        0, 63%
Tile 2      4f8f927             tile     sign-off       +25.3     0          +7.8      0         0, 68.6%
Cluster 11  a91f0bb             cluster  sign-off       +26.6     0          -8.7      26        0, 62.9%
Cluster 12  28d2944             cluster  sign-off       +4.8      0          +5.1      26        1, 62.9%
Release     c05e3b4             tile     sign-off       +25.3     0          +7.8      0         0, 68.6%
Release     c05e3b4             cluster  sign-off       +4.4      0          +5.1      26        0, 62.9%
Rel. 1.1    b6287aa             tile     sign-off       +25.3     0          +7.8      0         0, 68.6%
Rel. 1.1    b6287aa             cluster  sign-off       +4.4      0          +5.1      26        0, 62.9%
Cluster 13  dbe11d6             cluster  sign-off       +4.9      0          +5.0      26        0, 62.9%
Rel. 1.2    44c66d8             tile     sign-off       +25.3     0          +7.8      0         0, 68.6%
Rel. 1.2    44c66d8             cluster  sign-off       +4.9      0          +5.0      26        0, 62.9%
Rel. 1.3    d63915f             tile     sign-off       +25.3     0          +7.8      0         0, 68.6%
Rel. 1.3    d63915f             cluster  sign-off       +4.3      0          +3.5      \-        0, 62.95%
Rel. 1.4    1b279f4             tile     sign-off       +24.2     0          +7.9      0         0, 61.5%
Rel. 1.4    1b279f4             cluster  sign-off       +4.3      0          +3.5      \-        0, 62.95%
2.0 run 1   wip before 1ca64d0  cluster  route          +3.3      0          +4.7      \-        \-, 62.95%
2.0 run 2   wip before 4e8e337  cluster  route          +11.2     0          +8.9      \-        \-, 64.05%
2.0 run 3   wip before 4e8e337  cluster  route          +17.1     0          +8.9      \-        \-
2.0 run 4   wip before 4e8e337  cluster  route          +2.6      0          +13.7     \-        \-
2.0 run 5   4e8e337             cluster  route          +13.6     0          +12.9     14        1, 64.20%
2.0 build   1ca64d0             tile     sign-off       +24.3     0          +7.5      0         0, 68.49%
2.0 build   4e8e337             cluster  sign-off       +17.0     0          +12.7     14        1, 64.20%
Rel. 2.0    cbcfe79             tile     sign-off       +24.3     0          +7.5      0         0, 68.49%
Rel. 2.0    cbcfe79             cluster  sign-off       +19.8     0          +12.8     \-        0, 64.20%
2.1 v1      wip before 3485237  ECO      final          -245.8    \-         +13.0     \-        1, 64.20%
2.1 v5      wip before 3485237  ECO      final          +12.6     0          +13.0     \-        1, 64.20%
2.1 v8      wip before 49a6e76  ECO      sign-off       +17.8     0          +12.8     \-        0, 64.20%
2.1 v12     49a6e76             ECO      sign-off       +19.8     0          +12.8     \-        0, 64.20%
Rel. 2.1    9f893a8             ECO      sign-off       +19.8     0          +12.8     \-        0, 64.20%
2.2 run 1   wip before c493ad3  cluster  sign-off       +6.6      0          +11.7     \-        \-, 64.2%
2.2 run 2   wip before c493ad3  cluster  final          +5.6      0          +7.2      \-        \-
2.2 run 3   c493ad3             cluster  sign-off       +15.4     0          +6.4      \-        1, 64.16%
2.2 run 4   4878b65             cluster  sign-off       +16.7     0          +6.4      \-        1, 64.16%
Rel. 2.2    784faff             tile     sign-off       +24.3     0          +7.5      0         0, 68.49%
Rel. 2.2    784faff             cluster  sign-off       +16.7     0          +6.4      \-        0, 64.16%
==========  ==================  =======  =============  ========  =========  ========  ========  ==============

Runs 1 to 6 stopped at extraction, which refused the routed layout for its
shorts; their WNS and TNS are at global route. Run 7 added the reroute stage
and reached GDS; its figures are after the final repair on extracted wires.
Runs 8 and 9 were taken back (see *Closing the cluster's detailed route*).
Run 10 is the cluster with the placement and routing changes of *Closing
the cluster's placed slack*; its placed WNS is +48.9 ps, and its sign-off
figures are those of the table.
Tile 2 and clusters 11 and 12 are the layouts at the specification's
outline goals (see *New outlines, memory clock sinks and flat timing*).
Cluster 11 has the memory clock pins as tree sinks, cluster 12 a sharper
tree and the last repair's port reference taken on extracted wires.
The release rows (release 1.0) come from one ``make signoff`` on a clean checkout of
commit c05e3b4, whose layouts equal those of the working build. The release
1.1 rows (Rel. 1.1) come from one on a clean checkout of commit b6287aa, whose layouts
equal those of release 1.0; both levels ended in SIGNOFF PASS there.
Cluster 13 is the first top-metal grid stage on release 1.1's routed
layout, whose VSS drop (1.781%) missed the project's 1.70%; the release
1.2 rows (Rel. 1.2) come from one ``make signoff`` on a clean checkout of
commit 44c66d8, with the stage's vias made again at the held M7 strap
ends, and the tile's layout of release 1.1 (see *Top-metal grid for every
bump origin, and release 1.2*). The release 1.3 rows (Rel. 1.3) come from
one ``make signoff`` on a clean checkout of commit d63915f: the tile of
release 1.1, and the cluster of register map revision 1, an ECO on release
1.2's routed layout whose router routed only the ECO's nets, so no global
route overflow stands for it (see *Register map revision 1 as an ECO, and
release 1.3*). The release 1.4 rows (Rel. 1.4) come from one ``make
signoff`` on a clean checkout of commit 1b279f4: the recovered tile, and
release 1.3's cluster layout timed with that tile's views (see *Tile power
recovery, release 1.4*).
The rows marked 2.0 are release 2.0's layouts on the working build (see
*Release 2.0: new outlines and a new cluster base*). Runs 1 to 4 of the
cluster ran on working states of the flow that were not committed, and
their commit cell names the commit that followed them. The figures of runs
1 to 5 are the flow's own after the final stage, and the overflow and
router counts of runs 1 to 4 were not kept. Run 1's clock report missed
(70.5 ps of tree slew at SS against 60 ps), which stopped make after the
final layout. The sign-off command's slack checks on runs 1, 2 and 5 read
+3.9, +13.7 and +17.0 ps of setup at SS and +2.9, +8.2 and +12.7 ps of
hold at FF. The router's last check of run 5 lists one M6 spacing marker
between VSS and tile 7 at (477.36, 53.96) um, where the sign-off's routing
check counts none. The 2.0 build rows come from whole sign-off runs with
``--record`` on the working build, the tile on the flow of commit 1ca64d0
and the cluster on run 5's layout. The tile ended in SIGNOFF PASS. The
cluster ended in SIGNOFF FAIL on one V0.M1.AUX.3 marker of the sign-off
DRC, which its DRC column counts, and passed every other check. The Rel.
2.0 rows are the clean-checkout ``make signoff`` of commit cbcfe79, with
the cluster's DRC place rerouted (SIGNOFF PASS at both); ``signoff run
--release`` passed at both levels on the same layouts.
The rows marked 2.1 are versions of the revision 2 ECO on release 2.0's
final cluster (see *Release 2.1: register map revision 2 in spare cells*).
Their flow rows are the ECO's final stage; their DRC column counts the
router's check, whose one marker is the start's own (the M6 spacing
beside tile 7). Version 8's whole sign-off run failed equiv, rtl and the
record; version 12's whole run with ``--record`` passed (30 checks). The
Rel. 2.1 row is the clean-checkout ``make signoff`` of commit 8b66b88,
resumed in the same clone at 9f893a8 once make cluster built the ECO's
files.synth, which the first pass lacked.
The rows marked 2.2 are the new cluster layouts of *Release 2.2: the early
pass, the memories' checks and a new layout*; run 2's figures are the
flow's, the others' the sign-off slack check's, and their DRC column is the
router's count after the reroute stage. The Rel. 2.2 rows are the
clean-checkout ``make signoff`` of commit 784faff (SIGNOFF PASS at both).
Cells marked \- were not read or do not apply.

2 Records
=========

A record of each run that decided something is kept beside this table.
Their titles are *Trial synthesis and the choice of COLUMNS*, *First whole
sign-off of the tile*, *Top RTL fixes for placed and tree timing*, *Closing
the cluster's detailed route*, *First whole sign-off of the cluster*,
*Closing the cluster's placed slack*, *New outlines, memory clock sinks
and flat timing*, *Cluster power and drop at sign-off, and release 1.1*,
*Top-metal grid for every
bump origin, and release 1.2*, *Register map
revision 1 as an ECO, and release 1.3*, *Tile power recovery, release
1.4*, *Release 2.0: new outlines and a new cluster base*, *Release 2.1:
register map revision 2 in spare cells* and *Release 2.2: the early pass,
the memories' checks and a new layout*. The
sign-off figures of every recorded run are kept in the table of recorded
figures beside them.
