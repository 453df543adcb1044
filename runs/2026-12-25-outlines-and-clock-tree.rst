.. ============================================================================
.. 2026-12-25-outlines-and-clock-tree.rst  New outlines, memory clocks, flat timing
.. ============================================================================

==================================================
New outlines, memory clock sinks and flat timing
==================================================

1 Starting point
================

The layouts of commit 500ee04 stood at a tile die of 59.616 x 117.180 um
(6,985.8 um2) and a cluster die of 569.808 x 241.380 um (137,540 um2). The
specification's outline goals are now at most 6,840 um2 for the tile and
135,400 um2 for the cluster. Three of the project's own checks missed: flat
timing (-14.0 ps at SS on fill inputs), the 60 ps slew at every clock tree
pin (102 of 14,108 pins over at SS, 118.9 ps at most) and the sign-off
drop on VSS (2.74%, with the memories counted at their kit power plus the
locked memory power).

2 Tile outline
==============

The core went from 1,064 sites by 426 rows to 1,040 by 424, for a die of
58.320 x 116.640 um (6,802.4 um2) at the same margins. The first routed
tile on it passed every check of its whole sign-off but two.

* ``ir drop/VDD``: 0.598% against the tile's 0.5% share, 4.19 mV at a
  clock buffer 1.9 um above the south edge. Read by rows, the drop stood
  at 4.19 mV in the lowest 2.7 um and at most 3.3 mV anywhere else. The M6
  straps stood half a pitch apart by rail, with the first VSS strap 1.4 um
  and the first VDD strap 4.1 um above the core's south edge, where the
  clock root and the operand port buffers sit.
* ``drc rule/V0.M1.AUX.3``: one marker at (53.58, 36.05), on a layout that
  the next run replaced.

The M6 straps now stand in VSS and VDD pairs 0.5 um apart, every 42 M6
tracks (5.376 um), from 0.3 um above the core's edge, so both rails have a
strap within 1.4 um of the south and north edges (22 pairs, against 21
straps a rail before). No cell is further than half a pitch from either
rail, as before. The tile's whole run at commit 4f8f927 then ended in
SIGNOFF PASS.

====================  ==================  ==================
Tile                  First outline run   Commit 4f8f927
====================  ==================  ==================
Die, um2              6,802.4             6,802.4
Utilization           68.6%               68.6%
Setup, SS             +27.0 ps            +25.3 ps
Hold, FF              +8.0 ps             +7.8 ps
Drop, VDD / VSS       0.598% / 0.42%      0.464% / 0.442%
DRC deck              1 marker            pass
Verdict               FAIL                PASS
====================  ==================  ==================

3 Memory clock tree
===================

The memory clock pins had been taken off the clock net before the tree was
built and joined afterwards, each memory behind a leaf buffer on the net
two levels above the nearest leaf. That was done because an earlier tree
had clocked the memories well ahead of the registers. With the pins left
on the net, the tree builder of the installed version takes them as sinks
like the registers' and balances them with them. In a trial on the new
placement their arrivals at SS were 450 to 483 ps against the registers'
mean of 460 ps, with 38 to 45 ps of slew, and the placed slack after the
tree went from -93.6 ps (with the old scheme on this placement) to +7.2 ps.
The leaf buffers and their feed nets are gone from the script.

The builder holds ``-max_slew`` only at the register pins. With the
memories as sinks, 65 pins higher in the tree (trunk buffers and clock
gates) still read 70 to 109 ps at placement. Trials on one placement,
each read at placement and, for the last three, after routing and
extraction, are listed in the following table.

===========================================  ===============  ===================  ===========
Tree setting                                 Pins over 60 ps  Pins over 60 ps      Setup after
                                             (placement)      (extracted, SS)      tree, SS
===========================================  ===============  ===================  ===========
Leaves at 55 ps                              65 (109 ps)      not routed           +7.2 ps
Buffers at most 70 um apart                  185 (109 ps)     not routed           +5.8 ps
Cell loads at half their limit               38 (107 ps)      not routed           +11.0 ps
Load ratio 0.45                              23 (79 ps)       not routed           +5.3 ps
Load ratio 0.35                              2 (62 ps)        7 (66.0 ps)          +6.5 ps
Load ratio 0.30                              not read         0 (51.3 ps)          +7.1 ps
Load ratio 0.25                              not read         9 (67.9 ps)          +4.8 ps
===========================================  ===============  ===================  ===========

A load ratio of 0.30 was kept (``flow/cluster/cts.tcl``). It costs about
30 ps of insertion delay. The clock report of the final layout gives the
worst tree pin at 51.3 ps at SS, 46.4 ps at TT and 44.6 ps at FF.

4 The last repair's port reference
==================================

The first whole run of the cluster on the new outline (commit a91f0bb)
failed hold on one fill input::

    fail hold/func/FF: -0.008745 ns (at least 0), fill_data[27] to
        g_lane[0].u_fill.u_port.q[27]$_DFF_P_/D; 2 of 28665 endpoints miss

The flow had left that path at +4.2 ps. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick as
they are read. The last repair read them before extraction, so it judged
the inputs from another register than sign-off. It now reads them again
after each extraction (``flow/cluster/final.tcl``). The last repair then
trimmed 98 hold buffers from input paths where it had trimmed 54, and
ended at +5.4 ps of hold at FF.

The project's flat timing check had the same fault, with the constraints
read before both levels' parasitics. Its reference register arrived 20.1
ps after the mean, which gave the -14.0 ps on the fill inputs. It now reads
the parasitics first and refuses to run when its reference is more than
2 ps off the mean.

5 Cluster outline
=================

The cluster floorplan follows the tile: die 559.440 x 241.380 um
(135,037 um2), core 550.800 x 232.740 um, bands of 51.30 and 64.80 um, and
channels of 11.664 um.

6 Runs
======

The cluster runs are listed in the following table. Figures are the
sign-off command's, but for the rows marked as the flow's.

===========================  ==============  ==============  ==============
Figure                       500ee04         a91f0bb         28d2944
===========================  ==============  ==============  ==============
Die, um2                     137,540         135,037         135,037
Setup, SS                    +6.45 ps        +26.6 ps        +4.8 ps
Hold, FF                     +3.8 ps         -8.7 ps         +5.1 ps
Tree pins over 60 ps, SS     102 (118.9)     7 (66.0)        0 (51.3)
Flat timing, SS setup        -14.0 ps        not run         +0.8 ps
Flat timing, FF hold         not read        not run         +5.4 ps
Power and drop               2.74% VSS       refused table   refused table
DRC deck                     pass            pass            1 marker
Verdict                      OPEN            FAIL            FAIL
===========================  ==============  ==============  ==============

The one DRC marker of run 28d2944 was a V0.M1.AUX.3 fault at (70.18,
45.76), of the kind that the router's own check does not see. Its place
went into ``flow/cluster/drc_places.txt``, whose nets the last repair routes
again (commit 1a49a76). The flow's timing was unchanged, and the sign-off
command's drc check alone on that layout passed (280 of 1,400 windows, its
default draw).

7 What stays open
=================

The command refuses the locked ``[power] macro_mw`` table at both runs on
the new outline::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the
        layout, with a power above zero

It takes no value at or below zero, and the table gives -5.1 mW to bring
the kit view's power of each 128x64 macro to the specification's 3 mW.
Neither power nor the drop is judged at the cluster. The kit views give
8.06 to 8.10 mW for each 128x64 instance and 4.10 to 4.12 mW for each
64x256 instance at the peak workload (the power instance table of run
28d2944), which the table would bring to 2.96 to 3.00 and 5.00 to 5.02 mW.
The project's own drop check, which counts 3 and 5 mW, stands in.

8 Report excerpts
=================

The tile's whole run at commit 4f8f927 ended as follows::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  bench        7 of 7 items passed, 78 s
    PASS  equiv        5 of 5 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  electrical   13 of 13 items passed, 87 s
    PASS  slack        30 of 30 items passed, 89 s
    PASS  corners      11 of 11 items passed, 95 s
    PASS  crossings    2 of 2 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  routing      6 of 6 items passed, 138 s
    PASS  rtl          5 of 5 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 266 s
    PASS  constrained  19 of 19 items passed, 266 s
    PASS  clocks       10 of 10 items passed, 266 s
    PASS  sdc          20 of 20 items passed, 267 s
    PASS  gatesim      8 of 8 items passed, 270 s
    PASS  power        3 of 3 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 329 s
    PASS  ir           2 of 2 items passed, 353 s
    PASS  drc          3 of 3 items passed, 356 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The cluster's whole run at commit 28d2944 ended as follows (its lock check,
not applicable in the checkout that it ran from, is left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 116 s
    PASS  bench        12 of 12 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  rtl          6 of 6 items passed, 194 s
    PASS  placement    4 of 4 items passed, 321 s
    PASS  gatesim      16 of 16 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 451 s
    PASS  electrical   13 of 13 items passed, 453 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  corners      11 of 11 items passed, 463 s
    ERROR power        0 of 1 items passed, 542 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 542 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  grid         7 of 7 items passed, 654 s
    PASS  lvs          7 of 7 items passed, 779 s
    PASS  macros       15 of 15 items passed, 832 s
    PASS  exceptions   3 of 3 items passed, 1007 s
    PASS  clocks       16 of 16 items passed, 1008 s
    PASS  constrained  19 of 19 items passed, 1008 s
    PASS  sdc          21 of 21 items passed, 1009 s
    FAIL  drc          3 of 4 items passed, 1177 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (70.
    PASS  routing      5 of 5 items passed, 1448 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gemm_cluster (not signed off): 25 passed; failed: power, ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, r

The drc check alone on the layout of commit 1a49a76::

    PASS  drc          3 of 3 items passed, 782 s

9 Release 1.0
=============

``make -j 2 signoff`` ran once on a fresh clone of commit c05e3b4 with an
empty build folder, in 36 min 48 s. Its layouts are byte for byte those of
the working build (final DEFs of both levels compared by digest). It gave
the verdicts and figures in the following table, and every project check
passed (scan shift, four-state reset, layout figures, flat timing in both
modes, the drop at each tile placement, the view check). ``signoff run
--release`` then ran at both levels on that build.

============================  ==================  ==================================
Figure                        Tile                Cluster
============================  ==================  ==================================
Whole run                     SIGNOFF PASS        SIGNOFF OPEN (27 passed, power
                                                  and ir open as tool rows)
Release run                   SIGNOFF PASS        SIGNOFF FAIL (27 passed, power
                                                  and ir)
Setup, SS                     +25.3 ps            +4.4 ps
Hold, FF                      +7.8 ps             +5.1 ps
Port skew                     3.2 ps              16.4 ps
DRC deck, router              pass, 0             pass, 0
Die, um2                      6,802.4             135,037.6
Utilization                   68.6%               62.9%
============================  ==================  ==================================

The release run's record check compared its figures with the table of
recorded figures and passed (16 of 16 at the tile, 23 of 23 at the
cluster).
