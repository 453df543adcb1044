.. ============================================================================
.. 2026-12-25-release-1.1.rst  Cluster power and drop at sign-off, release 1.1
.. ============================================================================

======================================================
Cluster power and drop at sign-off, and release 1.1
======================================================

1 Starting point
================

Release 1.0 (commit c05e3b4) signed off the tile and left the cluster in
SIGNOFF OPEN: its power and ir checks never ran, because the locked
``[power] macro_mw`` table gave -5.1 mW to each 128x64 operand buffer and
the sign-off takes no value at or below zero. The locked table now holds
only ``macro_mw.fakeram7_64x256 = 0.9``: each operand buffer counts at its
kit view's power and each store at its view's power plus 0.9 mW. The new
limits file was copied in and the two tool rows removed (commit 5cd761f).
No layout change was made.

2 Power and drop alone on the working build
===========================================

``signoff run signoff/gemm_cluster.toml --only power,ir`` on the working
build (commit 5cd761f) passed both checks, but with 234.7 mW where a fresh
build gives 453.3 mW. The difference, 218.6 mW, is the eight tiles at 27.32
mW: the sign-off counts a hardened block at its own run's power, and the
tile's record no longer matched the tile's GDS, which had been written
again (with new time stamps) by a build step after the tile's sign-off. The
``levels`` check would have failed on the same mismatch. The GDS writer now
sets no time stamps (commit 99b2e3d): two clean builds gave the same GDS
digests at both levels.

3 First clean-checkout run
==========================

``make -j 2 signoff`` on a fresh clone of commit d86e0d5 with an empty
build folder ended in SIGNOFF PASS at the tile and SIGNOFF FAIL at the
cluster on one item, ``record``: the table of recorded figures had no
``power_mw`` for the cluster, since its power check had never passed. Power
and ir themselves passed. ``signoff run signoff/gemm_cluster.toml --only
power --record`` on that build wrote the figure (453.271 mW, commit
239668a). The project's own checks had not run, since make stopped.

4 Release run
=============

``make -j 2 signoff`` ran on a fresh clone of commit b6287aa with an empty
build folder, in 25 min 2 s (exit 0). The final DEFs and databases of both
levels are byte for byte those of the release 1.0 run (compared by digest);
the GDS files differ in their time stamps alone. ``make handoff
view-check`` then wrote the views again on that build (56 s). ``signoff run
--release`` ran at both levels on the same build, each with its own output
folder.

============================  ==================  ==================================
Figure                        Tile                Cluster
============================  ==================  ==================================
Whole run                     SIGNOFF PASS (27    SIGNOFF PASS (29 passed)
                              passed)
Release run                   SIGNOFF PASS        SIGNOFF PASS (29 passed)
Setup, SS                     +25.3 ps            +4.4 ps
Hold, FF                      +7.8 ps             +5.1 ps
Port skew                     3.2 ps              16.4 ps
Power at TT, peak workload    27.32 mW            453.27 mW
Static drop, VDD / VSS        0.464% / 0.442%     1.464% / 1.898%
DRC deck, router              pass, 0             pass, 0
Die, um2                      6,802.4             135,037.6
Utilization                   68.6%               62.9%
============================  ==================  ==================================

The release runs took 196 s at the tile and 1,257 s at the cluster, and
ended in the same verdicts and counts as the whole runs::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The checks found not applicable were, at the tile, lock, frozen, macros,
antenna, rebuilt, levels and faults; at the cluster, lock, frozen, antenna,
rebuilt and faults. The lock check is not applicable in a checkout outside
the project's own place. The record check passed (16 of 16 at the tile, 24
of 24 at the cluster).

Excerpt of the cluster's whole report (check lines, in the order they
ended)::

    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 88 s
    PASS  bench        12 of 12 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 130 s
    PASS  placement    4 of 4 items passed, 177 s
    PASS  gatesim      16 of 16 items passed, 275 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  parasitics   3 of 3 items passed, 497 s
    PASS  electrical   13 of 13 items passed, 498 s
    PASS  corners      11 of 11 items passed, 500 s
    PASS  slack        36 of 36 items passed, 500 s
    PASS  grid         7 of 7 items passed, 508 s
    PASS  macros       15 of 15 items passed, 752 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  clocks       16 of 16 items passed, 868 s
    PASS  constrained  19 of 19 items passed, 869 s
    PASS  exceptions   3 of 3 items passed, 869 s
    PASS  sdc          21 of 21 items passed, 869 s
    PASS  routing      5 of 5 items passed, 1198 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS gemm_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its power and ir items::

    total      453.3 mW on the run test=workload,seed=2, mode func, corner TT
    drop/VDD   1.4639 % (at most 1.9), 10.2 mV at clkbuf_leaf_0__16605_ (378.648, 22.41)
    drop/VSS   1.8979 % (at most 1.9), 13.3 mV at clkbuf_leaf_4__16616_ (542.646, 8.64)

Excerpt of the tile's whole report (last lines)::

    PASS  ir           2 of 2 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 195 s
    PASS  drc          3 of 3 items passed, 203 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every project check of the run passed: scan shift (tile 5,764 of 5,764
flops, cluster 57,938 of 57,938), the four-state reset at both levels,
layout figures at both levels, flat timing in both modes (func setup +0.8
ps at SS, hold +5.4 ps at FF), the drop per placement at the signed-off
origin and at (12.5, 37.5), and the view check (64 of 64 figures, largest
difference 0.7 ps).

5 Memory power as counted
=========================

From the cluster run's instance power table (peak workload, TT), with the
locked addition:

======================  =====  =====================  =========
Macro                   Count  Each                   Sum
======================  =====  =====================  =========
fakeregfile_128x64      18     8.06 to 8.10 mW        145.39 mW
fakeram7_64x256         8      4.10 to 4.12 mW        32.88 mW
                               plus 0.9 mW            40.08 mW
gemm_tile               8      27.32 mW (own run)     218.57 mW
======================  =====  =====================  =========

The macro total is 404.04 mW and the top's own cells 49.24 mW, 453.27 mW in
all (647.5 mA a rail at 0.70 V). With the memories at the specification's
3 and 5 mW the same cluster draws 361.80 mW (516.9 mA a rail).

6 Drop per placement and bump origin
====================================

``make ir-placements`` now takes the top's logic from the passed power
table (49.24 mW, in place of the 116.68 mW vectorless figure). On the
release build:

=====================================  ==============  ===================  =====
Run                                    Top VDD / VSS   Worst placement      Limit
                                                       at 1.25 x
=====================================  ==============  ===================  =====
Signed-off origin, 3 and 5 mW          1.054 / 1.224%  1.710% (tile 7 VSS)  3%
(12.5, 37.5), 3 and 5 mW               1.080 / 1.533%  2.171% (tile 7 VSS)  3%
Sweep of 32 origins, 3 and 5 mW        worst 1.811%    2.503% (tile 7 VSS,  3%
                                       VSS             at 62.5, 0.0)
Signed-off origin, sign-off count      1.667 / 2.124%  2.400% (tile 7 VSS)  3%
Sweep of 32 origins, sign-off count    worst 3.035%    3.565% (tile 7 VSS,  3%
                                       VSS             at 62.5, 0.0)
=====================================  ==============  ===================  =====

The first two rows ran in the release run (``make signoff``); the others
ran afterwards on the release build (``make -j 4 ir-origin-sweep``, 2 min a
sweep, and ``make ir-placements``, with ``IR_MEMORY_COUNT=signoff`` for the
sign-off count). The same sweeps on the clean build of commit d86e0d5, whose
layouts are the same, gave the same tables. At the sign-off's count
the sweep fails: 18 of 32 origins put the top over its 1.9% share and two
put tile 7's VSS over 3% ((62.5, 0.0) 3.565%, (12.5, 37.5) 3.031%); it is
the sweep's own failing input. On the same count at the signed-off origin
the project's check reads 0.20 and 0.23 points above the sign-off (1.667%
and 2.124% against 1.464% and 1.898%), at the same places; the cause was not
traced. A sweep report with a missing run or a wrong origin was seen to
stop the sweep with an error.
