.. ============================================================================
.. 2026-12-25-release-1.2.rst  Top-metal grid for every bump origin, release 1.2
.. ============================================================================

=========================================================
Top-metal grid for every bump origin, and release 1.2
=========================================================

1 Starting point
================

Release 1.1 (figures of commit b6287aa) was signed off at both levels, with
the top's VSS drop at 1.898% against its 1.9% share, and kept a chip-level
placement rule: clusters multiples of 100 um apart, so that each sees the
signed-off bump origin, because the project's drop check, with the operand
buffers counted as the sign-off counts them, found origins over 3% at tile
7. That check also read 0.20 and 0.23 points above the sign-off at the
signed-off origin, and its bump list had 274 VDD feed points where the
sign-off counted 252. This record traces both differences, changes M8 and
M9 of the routed cluster so that every origin keeps the limits, and
releases the result.

2 The two differences
=====================

The runs of this section were made by hand on the release 1.1 build, with
scratch copies of the check; they are not part of ``make``.

The 22 feed points. The sign-off reads its feed points from
``flow/cluster/power_sources.toml``, which the flow writes into the source
tree on request. It had been written at commit 07c2369 from the grid of a
floorplan that commit 92a7d53 later replaced, and never again. Written
again from the release 1.1 grid it gains 22 VDD points at y = 230.833 um,
under the north row of pads at y = 237.5 um, which run off the die; VSS is
unchanged (278). The new ``make sources-check`` writes the table from the
final layout and compares it point by point with the committed one. On
release 1.1's table it reports::

    MISS  VDD: 252 points committed, 274 on the layout, 22 missing from the table, 0 in the table but not on the layout
    PASS  VSS: 278 points committed, 278 on the layout, 0 missing from the table, 0 in the table but not on the layout
    SOURCES FAIL: 1 net(s) differ; write the table again with make gemm_cluster-sources

The model. Every input was made the same and compared:

===================================================  ===============  ===============
Run (release 1.1 layout, sign-off's memory count)    Top VDD at peak  Top VSS at peak
===================================================  ===============  ===============
The check as it was: router's solver, point feeds    1.667%           2.124%
The same, layout read from DEF with the sign-off's   1.667%           2.124%
LEFs
The same, square feeds as wide as the strap          1.65%            2.11%
OpenROAD 26Q2 on the sign-off's layout, point feeds  1.495%           1.927%
OpenROAD, square feeds (the sign-off's model)        1.464%           1.90%
The sign-off                                         1.464%           1.898%
===================================================  ===============  ===============

The layout's layer and via resistances equal the kit's (M7, M8 and M9 at
0.401 ohm a square, V7 8.2 and V8 6.3 ohm a cut), and the 61,464
instances that the sign-off gives power to have the same power in the
check, one by one. The difference lies in the macros' supply pins. With
only the tiles drawing, the router's solver gave the top's worst cell 0.68%
and OpenROAD 0.88%, and tile 1's pins 3.4 and 6.1 mV. The current of tile
1's 22 M6 pin shapes in each solver's current file: 1.774 mA each in the
router's (39.75 mA in all, for 39.03 mA drawn), 1.50 to 2.54 mA in
OpenROAD's (42.74 mA in all), so OpenROAD joins the shapes into one node
and grid current passes through the tile. The check now runs in OpenROAD
on the DEF with the sign-off's feed model (commit 221a788); on the release
1.1 layout it reads 1.461% and 1.898% at the same cells, the 0.003 points
on VDD being the 22 points.

The same check over all 32 origins of the release 1.1 layout, on the
sign-off's count, with the top held to 2.4% at peak (``make -j 4
ir-origin-sweep`` with that build's folders), found one origin over a
limit: (62.5, 0.0), top VSS 2.651% and tile 7 VSS 3.226%. The older
sweep's 18 origins over the top's 1.9% and its 3.565% at tile 7 came from
the router's solver.

3 The worst places and the grid
===============================

Two classes of origin bound the drop on release 1.1. With a bump row on
the south edge (y = 0), the pads of that row lie half off the die, and the
M9 straps ended 4.5 um (VDD) and 7.1 um (VSS) inside it: those pads fed
VDD at one point a strap and VSS at none, under the south band, which
holds the operand buffers and most of the top's logic. With the rows at y
= 37.5 and the east column 47 um from the east edge (x = 12.5 and 62.5),
the band's south-east corner is fed from bumps 50 to 80 um away. Trial
runs in the router's solver at (62.5, 37.5) VDD and (12.5, 37.5) VSS, on
the release 1.1 layout with its M9 straps run to the edges (which gives
release 1.1's own figures at these two origins), each with one layer's
resistance at 1%, took the grid's worst drop from 2.52% and 2.55% to:

================  =============  =============
Layers at 1%      (62.5, 37.5)   (12.5, 37.5)
                  VDD            VSS
================  =============  =============
none              2.52%          2.55%
M9                0.66%          0.74%
M8                0.70%          0.74%
V7 and V8         2.24%          2.26%
M7 and V6         1.15%          1.25%
M1 to M6, V1-V5   0.49%          0.48%
================  =============  =============

so the drop lies mostly in the top mesh between the bumps, and the vias
carry about a tenth of it. M8 and M9 had 1.6 um straps on a 5.2 um pitch
(31% of each layer a net); the kit's deck wants 1 um between straps of 1 um
or more and no strap over 2 um, so 2.0 um on a 6.0 um pitch (33%) is the
most. Trial layouts (scratch, M8 and M9 built again on the release 1.1
database), measured in OpenROAD with the sign-off's feed model, gave the
grid's worst drop at peak:

=======================================  ==============  ==============  ==============
Trial                                    (25.0, 37.5)    (62.5, 37.5)    (12.5, 37.5)
                                         VDD / VSS       VDD / VSS       VDD / VSS
=======================================  ==============  ==============  ==============
M9 to the edges only                     1.47 / 1.88%    2.34 / 1.67%    1.65 / 2.33%
M9 to the edges, M8 at 2.0 on 6.0        1.42 / 1.72%    2.27 / 1.49%    1.60 / 2.16%
M9 to the edges, M8, M9 at 2.0 on 6.0    1.49 / 1.68%    2.09 / 1.44%    1.55 / 2.08%
=======================================  ==============  ==============  ==============

The last was taken. Built as a stage of the flow (``flow/cluster/final.tcl``
on ``repair.odb``), the grid generator moved the M7 strap ends to the new M8
straps; the stage puts M7 and the M6 to M7 vias back as they were and first
removed the 718 M7 to M8 vias that stood past a held strap end. Among them
were the lowest crossings of the south band's straps, under the worst VSS
corner: the sign-off's whole run on that layout (commit dbe11d6) passed,
with 1.51% and 1.78%, over the project's 1.70%. The stage now makes each
such via again with the rows of cuts that the overlap holds (710 vias, 8
removed; commit c9706a8), and the sign-off gave 1.491% and 1.690%.

4 The frozen check
==================

The cluster's configuration has a ``[frozen]`` section with its start at
``build/gemm_cluster/repair.def``, the routed and repaired layout before the
grid stage, keeping ports, netlist, clock tree, placement, base layers,
pins, pin order and outline, with ``layers`` listing M1 to M7 and V1 to V6.
Three runs of ``signoff run ... --only frozen``, each with its own output
folder, on the working build, showed how the check reads ``layers``:

- With the layers above and no exception: fail on ``layer/M7``, "2 changes:
  VDD (via7_8_160_1031_13_2_78_78 new at 4.56 53.805), VSS
  (via7_8_160_2000_26_2_78_78 new at 4.816 56.32)". The check takes a via
  as lying on its cut layer and on both its metals, so the new V7 vias are
  changes on M7.
- With ``layers = ["M8", "M9", "V7", "V8"]``: fail on all four. The layers
  listed are those that must not change.
- With a start that differs on M7 alone (a copy of ``repair.def`` whose
  first vertical M7 segment of net ``_00099_`` ends 0.144 um further north,
  at (47.504, 44.576) um), and with the exception below: fail on
  ``layer/M7``, "1 changes: _00099_ (wire new at 47.504 43.728)".

The configuration therefore lists M1 to M7 and V1 to V6 and names VDD and
VSS under ``except``, with the reason that the stage replaces their V7
vias. On the real start the check passes, with the note "layer/M7:
frozen.except allows 2 changes" and 0 changes on every other item. The
stage itself compares every supply shape of M1 to M7 and V1 to V6 before
and after, and stops on any difference. The check's figures: 0 cells
added, 0 removed, 0 resized, 0 moved, 2 nets rerouted (VDD and VSS).

5 Release run
=============

``make -j 8 signoff`` ran on a fresh clone of commit 44c66d8 with an empty
build folder, in 54 min 22 s, and ended without error. The tile's final DEF
and GDS are byte for byte those of release 1.1 (GDS digest 466c9dd2...);
the cluster's ``repair.def`` is release 1.1's final DEF byte for byte
(e93325f6...), and its final DEF and GDS equal those of the working build
on which section 3's last sign-off ran (a9af4ef9... and 6b75a396...).

============================  ==================  ==================================
Figure                        Tile                Cluster
============================  ==================  ==================================
Whole run                     SIGNOFF PASS (27    SIGNOFF PASS (30 passed, frozen
                              passed)             among them)
Release run                   SIGNOFF PASS        SIGNOFF PASS (30 passed)
Setup, SS                     +25.3 ps            +4.9 ps (release 1.1: +4.4)
Hold, FF                      +7.8 ps             +5.0 ps (release 1.1: +5.1)
Port skew                     3.2 ps              16.0 ps (16.4)
Power at TT, peak workload    27.32 mW            453.28 mW (453.27)
Static drop, VDD / VSS        0.464% / 0.442%     1.491% / 1.690% (1.464% /
                                                  1.898%)
Frozen check                  not applicable      0 cells added, removed, resized
                                                  or moved; 2 nets rerouted
DRC deck, router              pass, 0             pass, 0
Die, um2                      6,802.4             135,037.6
Utilization                   68.6%               62.9%
============================  ==================  ==================================

The release runs ended in the same verdicts and counts as the whole
runs::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_cluster: 30 passed; not applicable: lock, antenna, rebuilt, faults

Excerpt of the cluster's whole report (check lines, in the order they
ended; the lock line, not applicable in the clone, is left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  bench        12 of 12 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  crossings    7 of 7 items passed, 140 s
    PASS  placement    4 of 4 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 298 s
    PASS  gatesim      16 of 16 items passed, 354 s
    PASS  frozen       22 of 22 items passed, 468 s
    PASS  parasitics   3 of 3 items passed, 501 s
    PASS  electrical   13 of 13 items passed, 503 s
    PASS  slack        36 of 36 items passed, 514 s
    PASS  corners      11 of 11 items passed, 519 s
    PASS  power        4 of 4 items passed, 526 s
    PASS  grid         7 of 7 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 721 s
    PASS  macros       15 of 15 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  exceptions   3 of 3 items passed, 1167 s
    PASS  constrained  19 of 19 items passed, 1167 s
    PASS  clocks       16 of 16 items passed, 1167 s
    PASS  sdc          21 of 21 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  routing      5 of 5 items passed, 1482 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS gemm_cluster: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its ir and frozen items::

    PASS  ir           2 of 2 items passed, 1205 s
        drop/VDD 1.4911 % (at most 1.9), 10.4 mV at clkbuf_leaf_0__16605_ (378.648, 22.41)
        drop/VSS 1.6897 % (at most 1.9), 11.8 mV at g_lane[8].u_buffer.g_macro[1].u_ram.u_macro (539.662, 29.52)
        note: static, with ideal supplies: VDD at the 262 points of power.sources; VSS at the 248 points of power.sources
    PASS  frozen       22 of 22 items passed
        note: layer/M7: frozen.except allows 2 changes

Excerpt of the tile's whole report (last lines)::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every project check of the run passed: scan shift (tile 5,764 of 5,764
flops, cluster 57,938 of 57,938), the four-state reset at both levels,
layout figures at both levels, flat timing in both modes (func setup +0.04
ps at SS on res_data[169], hold +5.3 ps at FF; release 1.1 had +0.8 and
+5.4 ps), the drop per placement at the signed-off origin on the
specification's count (top 0.927% and 0.975%, worst placement 1.685%,
tile 1 VDD), the sign-off drop against the project's 1.70% (``IR MARGIN
PASS``), the feed table against the layout (``SOURCES PASS``, 262 VDD and
248 VSS points), the view check (64 of 64 figures, largest difference 0.7
ps) and the sweep on the sign-off's count::

    drop at each bump origin: the top's worst cell at peak (at most 2.4%, that is 3.0% at 1.25 times peak) and the worst tile placement at 1.25 times peak (at most 3.0%)
    
      x_um   y_um  top_VDD top_VSS  tile_VDD  at  tile_VSS  at
       0.0    0.0    1.079   1.082     1.768   7     1.801   5
       0.0   12.5    1.323   1.093     1.753   7     1.690   5
       0.0   25.0    1.401   1.229     1.894   5     1.679   2
       0.0   37.5    1.552   1.396     2.071   5     1.775   5
      12.5    0.0    1.275   1.318     1.933   7     1.814   5
      12.5   12.5    1.311   1.632     1.752   5     2.047   7
      12.5   25.0    1.397   1.857     1.864   5     2.301   7
      12.5   37.5    1.552   2.089     2.068   5     2.584   7
      25.0    0.0    1.094   1.131     1.749   1     1.774   5
      25.0   12.5    1.284   1.230     1.731   1     1.728   5
      25.0   25.0    1.342   1.452     1.810   5     1.715   7
      25.0   37.5    1.491   1.689     1.966   5     2.039   7
      37.5    0.0    1.080   1.092     1.744   4     1.671   4
      37.5   12.5    1.197   1.239     1.725   4     1.655   4
      37.5   25.0    1.245   1.459     1.729   4     1.732   5
      37.5   37.5    1.363   1.682     1.860   5     1.905   0
      50.0    0.0    1.051   1.117     1.785   5     1.663   7
      50.0   12.5    1.199   1.252     1.733   7     1.653   7
      50.0   25.0    1.233   1.358     1.744   7     1.793   5
      50.0   37.5    1.353   1.519     1.860   5     1.989   5
      62.5    0.0    1.128   1.433     1.784   5     2.063   7
      62.5   12.5    1.720   1.186     2.123   7     1.846   7
      62.5   25.0    1.906   1.268     2.353   7     1.916   7
      62.5   37.5    2.091   1.438     2.576   7     1.997   5
      75.0    0.0    1.068   1.148     1.744   6     1.677   6
      75.0   12.5    1.402   1.147     1.727   6     1.665   6
      75.0   25.0    1.586   1.236     1.919   7     1.709   5
      75.0   37.5    1.772   1.392     2.164   7     1.906   5
      87.5    0.0    1.009   1.100     1.723   4     1.670   4
      87.5   12.5    1.391   1.095     1.730   5     1.659   4
      87.5   25.0    1.558   1.211     1.790   5     1.698   4
      87.5   37.5    1.724   1.372     1.974   4     1.790   5
    
    worst top/VDD:  2.091% at origin (62.5, 37.5), at g_lane[8].u_buffer.g_macro[1].u_ram.u_macro (539.7, 29.9)
    worst tile/VDD: 2.576% at origin (62.5, 37.5), g_tile[7]
    worst top/VSS:  2.089% at origin (12.5, 37.5), at g_lane[8].u_buffer.g_macro[1].u_ram.u_macro (539.7, 29.5)
    worst tile/VSS: 2.584% at origin (12.5, 37.5), g_tile[7]
    32 origins, 0 with a miss
    
    IR ORIGIN SWEEP PASS

After the run, on the same build: ``make handoff view-check`` wrote the
views again in 45 s (64 of 64 figures, largest difference 0.7 ps); ``make
ir-maps pictures`` drew the maps and the layout picture now in
``doc/images``; ``signoff run --release`` ran at both levels, each with its
own output folder (tile 323 s, cluster 1,622 s); and the sweep with the
memories at 3 and 5 mW (``make -j 4 ir-origin-sweep
IR_SWEEP_COUNT=specification IR_SWEEP_OUT=build/own2/ir_sweep_spec``)
gave, in its last lines::

    worst top/VDD:  1.226% at origin (62.5, 37.5), at clkbuf_leaf_4__16616_ (542.6, 8.4)
    worst tile/VDD: 1.842% at origin (62.5, 37.5), g_tile[7]
    worst top/VSS:  1.266% at origin (12.5, 37.5), at clkbuf_leaf_4__16616_ (542.6, 8.6)
    worst tile/VSS: 1.903% at origin (12.5, 37.5), g_tile[7]
    32 origins, 0 with a miss

    IR ORIGIN SWEEP PASS

The table of recorded figures (``runs/signoff.csv``) still holds release
1.1's cluster figures; the record check passed on them, since setup, hold
and power moved by less than its 2%.
