.. ============================================================================
.. integration.rst  Integration datasheet of the cluster
.. ============================================================================

==================================
Norham-GEMM cluster integration
==================================

1 Design
========

The cluster (gemm_cluster) is a hard macro in ASAP7 that forms the integer
products of sliced FP64 emulation. It holds eight hardened tiles (gemm_tile)
in one row, 26 memory macros, the fill and result ports, the sequencer and an
APB register file. It is signed off at a core clock of 680 ps at SS, 0.63 V
and 100 C, and the chip places 64 instances of it. Its function, ports and
registers are specified in *Norham-GEMM cluster specification* and
*Norham-GEMM cluster interface*. This datasheet gives what the chip needs to
place, feed, time and test the cluster.

``make handoff`` writes the hand-off views of both levels from their final
layouts, each level in a folder of its own. The views are listed in the
following table.

==================================  ============================================================
File                                Content
==================================  ============================================================
LEVEL.gds                           Layout, the cluster's with the tile merged in and the
                                    memories as empty cells of their abstracts' size
LEVEL.lef                           Abstract with signal pins on the edges, supply pins and
                                    every used layer blocked over the die
LEVEL_MODE_CORNER.lib               Timing view, MODE func or shift, CORNER slow, typical or fast
LEVEL.v                             Final netlist, without taps and fill
LEVEL.spef                          Parasitics of the final layout
LEVEL_MODE.sdc                      The mode's sign-off constraints, resolved on the final layout
manifest.txt                        The layouts the views came from and a digest of each file
==================================  ============================================================

The kit has one set of extraction rules, so one SPEF serves every corner.

Until the final layout is built, the figures below come from the layouts
built at commit 500ee04 and are marked "(layout of commit 500ee04)". They
were read by ``make handoff view-check`` at commit 08516a7 with
HANDOFF_TILE and HANDOFF_CLUSTER set to a saved copy of those layouts, by
``make gemm_cluster-clock`` and ``make ir-placements`` on those layouts,
and from the cluster's whole sign-off run at 500ee04. The saved copy holds the
cluster of commit 500ee04 and the tile at its current outline, so the
cluster's views and the port figures of that layout are timed on the views
of the current tile. The outline figures are those of the current
floorplans.

2 Outline and pins
==================

2.1 Outline
-----------

The outlines are listed in the following table. The rows start 4.320 um
inside the cluster's die and 1.080 um inside the tile's on every side.

==============  ==================  ==================
Level           Die (um)            Core (um)
==============  ==================  ==================
gemm_cluster    559.440 x 241.380   550.800 x 232.740
gemm_tile       58.320 x 116.640    56.160 x 114.480
==============  ==================  ==================

Signals route on M1 to M7 inside the cluster, and M8 and M9 carry only the
supply mesh. The abstract blocks M1 to M9 over the whole die, so the chip
routes no wire over the cluster and reaches its signal pins from the edge.

2.2 Pin order
-------------

The signal pins are placed by edge as the following table lists, with the
position along the edge measured from the south-west corner (layout of
commit 500ee04, whose die is 569.808 um wide). The east edge carries no pins.

=====  =====================================  ================================  =====
Edge   Pins                                   Position (um)                     Layer
=====  =====================================  ================================  =====
South  fill_data lane t+1, chains 4t to 4t+3  Under tile t, 7.7 to 556.8        M5
South  scan_en, test_mode, clk, rst_n         263.9, 270.1, 275.8, 279.0        M5
South  fill_data[63:0], fill_data[639:576]    284.7 to 306.8, 263.0 to 298.3    M5
South  fill_ready, fill_valid                 291.6, 298.2                      M5
South  scan_in, scan_out [34:32]              46.7 to 559.1                     M5
North  res_data, res_valid, res_ready         256.8 to 314.8                    M5
North  scan_in, scan_out [38:35]              14.9 to 473.5                     M5
West   scan_in[39]                            4.3                               M4
West   presetn, pclk                          30.9, 31.6                        M4
West   apb_* (81 pins)                        31.7 to 55.6                      M4
West   scan_out[39]                           41.1                              M4
=====  =====================================  ================================  =====

Lane L of fill_data holds bits 64L+63 to 64L. The pins that stand under each
tile are listed in the following table (layout of commit 500ee04).

====  ==============  ================  ========  ================
Tile  fill_data       Position (um)     Chains    Position (um)
====  ==============  ================  ========  ================
0     [127:64]        23.8 to 59.7      0 to 3    7.7 to 57.7
1     [191:128]       95.1 to 128.7     4 to 7    78.9 to 129.1
2     [255:192]       165.9 to 200.3    8 to 11   150.3 to 200.4
3     [319:256]       227.7 to 261.9    12 to 15  221.5 to 260.7
4     [383:320]       340.2 to 348.3    16 to 19  308.0 to 343.0
5     [447:384]       392.2 to 419.6    20 to 23  364.0 to 414.3
6     [511:448]       450.3 to 485.5    24 to 27  435.4 to 485.6
7     [575:512]       520.0 to 556.4    28 to 31  506.6 to 556.8
====  ==============  ================  ========  ================

The top's own core chains 32 to 38 are moved to the ends of their stitched
paths, three on the south edge and four on the north.

3 Clocks
========

The cluster has two clock pins, clk (core, 680 ps) and pclk (APB, 10 ns),
which are asynchronous. clk must run at least four times as fast as pclk
(*Norham-GEMM cluster interface*, section 1). Both pins drive their own
clock trees, and every arc of the timing views counts from the edge at the
pin, with the insertion delay inside.

The insertion delay and skew of the core clock are listed in the following
table, from the clock reports (layout of commit 500ee04). A register's
arrival is taken midway between its early and late latency, derates
included. The spread is the first to the last of all 11,777 clock pins that
the timer takes as registers, tile and memory pins included, and the port
spread is the largest distance of one of the 1,117 registers next to the
ports from the mean.

=======  ===========  ===========  ==========  ================
Corner   Mean (ps)    Spread (ps)  Port (ps)   Worst slew (ps)
=======  ===========  ===========  ==========  ================
SS       419.9        245.0        16.0        118.9
TT       313.3        184.2        16.2        112.8
FF       253.4        152.6        15.6        112.5
=======  ===========  ===========  ==========  ================

The timing views give the earliest and the latest insertion from each clock
pin to the registers at a rising edge with zero input slew, without
derates, as the following table lists (layout of commit 500ee04).

=======  ======================  ======================
Corner   clk, min to max (ps)    pclk, min to max (ps)
=======  ======================  ======================
SS       359.8 to 457.5          100.2 to 116.3
TT       273.4 to 347.3          75.3 to 86.5
FF       224.9 to 284.3          60.9 to 69.9
=======  ======================  ======================

The tile's own tree adds 213.3 ps at SS, 157.1 ps at TT and 126.0 ps at FF
from its clk pin, with a skew of 13.1, 10.7 and 10.9 ps (layout of commit
500ee04).

4 Port budgets
==============

The cluster was signed off with the port budgets of the following table.
Every delay counts from the mean clock arrival at the registers next to the
ports. Minimum delays are 0, every input is driven by BUFx2_ASAP7_75t_R and
every output carries 4 fF.

=================================  =====  ======  =======  =====
Ports                              Clock  Input   Output   Mode
=================================  =====  ======  =======  =====
fill_valid, fill_data              clk    300 ps           func
fill_ready                         clk            300 ps   func
res_ready                          clk    340 ps           func
res_valid, res_data                clk            340 ps   func
apb_*                              pclk   4 ns    4 ns     func
scan_en, test_mode, scan_*[38:0]   clk    340 ps  340 ps   func
scan_in[39], scan_out[39]          pclk   340 ps  340 ps   func
Every port                         any    4 ns    4 ns     shift
=================================  =====  ======  =======  =====

rst_n and presetn are asynchronous. The wire from each to its synchronizer's
first stage is bounded to one core period (680 ps) without clock latency,
and has no hold check.

The timing at the pins that these budgets leave is listed in the following
two tables, as the view check measured it on the routed cluster (layout of
commit 500ee04). Every figure is the worst of its bus, counted from the clock
edge at the cluster's pin, with the 5% derates and without uncertainty. No
port path passes through a memory, so these figures do not rest on the
memories' models. The inputs ask the setup and hold of the first table. A
negative setup means that data may arrive after the edge.

===========  ===============  ===============  ==============  ==============
Inputs       Setup, SS (ps)   Setup, FF (ps)   Hold, SS (ps)   Hold, FF (ps)
===========  ===============  ===============  ==============  ==============
fill_data    -90.6            -104.2           332.7           217.5
fill_valid   -100.1           -104.1           272.1           193.1
res_ready    -144.3           -122.4           327.6           212.9
apb_paddr    8.8              -7.8             65.5            45.5
apb_pwdata   12.3             -5.9             85.3            55.1
apb_psel     198.7            87.7             5.9             17.6
apb_penable  143.9            60.2             20.6            22.4
apb_pwrite   1.0              -11.2            59.5            43.3
scan_in      -3.9             -11.6            328.5           222.8
===========  ===============  ===============  ==============  ==============

The outputs change within the window of the second table after the edge.

===========  ===============  ===============  ===============  ===============
Outputs      Latest, SS (ps)  Latest, FF (ps)  Earliest, SS     Earliest, FF
                                               (ps)             (ps)
===========  ===============  ===============  ===============  ===============
fill_ready   673.9            394.4            579.5            340.6
res_data     697.3            410.0            514.8            302.5
res_valid    640.4            370.5            546.2            321.2
apb_prdata   335.4            174.6            234.8            127.3
apb_pready   335.9            175.3            270.2            143.9
apb_pslverr  337.3            175.7            267.8            142.8
scan_out     701.7            401.8            256.1            135.1
===========  ===============  ===============  ===============  ===============

5 Resets
========

Each reset is active low and asynchronous, and enters a two-stage
synchronizer in its own clock domain, so both its assertion and its release
are synchronized (*Norham-GEMM cluster specification*, section 6). Their
minimum lengths are listed in the following table.

=======  ======  ================  ============================================
Reset    Clock   Minimum length    Effect
=======  ======  ================  ============================================
rst_n    clk     16 clk cycles     Clears the core and the tiles, while the APB
                                   side runs on
presetn  pclk    4 pclk cycles     Clears the APB bridge, while the core runs on
=======  ======  ================  ============================================

At power-up both resets must be applied, each for at least its minimum
length, with both clocks running. They may be released in either order.
The core enters reset at the second or third clk edge after rst_n falls and
leaves it at the second or third edge after it rises, and the tiles follow
one edge later. From the edge at which the core enters reset until it leaves
it, fill_ready and res_valid are 0. An APB access that reaches the core in
reset ends with apb_pslverr set and has no effect (*Norham-GEMM cluster
interface*, section 6).

6 Power
=======

6.1 Bumps
---------

The cluster takes its supply from flip-chip bumps of the chip's array on a
50 um pitch, with 20 um pads and VDD and VSS alternating in a checkerboard.
Under the bumps the cluster has a mesh of M8 and M9 straps, 1.6 um wide on a
5.2 um pitch for each net, with M9 vertical, so every pad lies over three or
four M9 straps of its own net wherever it falls.

The grid was signed off with the array origin, the centre of a VDD bump, at
(25.0, 37.5) um from the cluster's south-west corner. A trial drop run over
one pitch, at origins 0, 12.5, 25 and 37.5 um in each direction, found the
worst drop there. The abstract's supply pins are the M9 strap pieces under
each pad at that origin, 28 VDD and 27 VSS pads (layout of commit 500ee04).

At another origin the same mesh connects every pad, but the pads then stand
elsewhere over the tiles, which changes each tile placement's drop. The
drop at origins off the sweep's 12.5 um steps was not analysed. Where the
chip's array puts a cluster at another origin, the bump list is rewritten
from the grid at that origin (``make gemm_cluster-sources`` after setting
the origin in the cluster flow's bump settings), the drop of each tile
placement is measured again (``make ir-placements``), and ``make handoff``
draws the abstract's supply pins at the new pads. Clusters that stand
multiples of 100 um apart in each direction share one origin.

6.2 Peak current
----------------

The peak workload has every tile accumulating full-entropy slices in every
cycle while both ports stream. Its power and the current of each rail at
0.70 V are listed in the following table (layout of commit 500ee04). Both
rails carry the same current. The figures rest on fixed memory powers and
the tile's own peak, and are estimates.

=============================================  ========  ==========  ==============
Count                                          Power     Per rail    At 1.25 x peak
=============================================  ========  ==========  ==============
Tiles 8 x 27.16 mW, top cells 48.33 mW,        359.6 mW  513.7 mA    642.2 mA
memories 18 x 3 mW and 8 x 5 mW
Sign-off power run (memories at the kit        537.8 mW  768.3 mA    960.4 mA
views' power plus the locked macro power)
=============================================  ========  ==========  ==============

On the first count each VDD pad carries 18.3 mA and each VSS pad 19.0 mA on
average. The current of each pad was not measured.

The drop at peak that these currents give is 1.38% on VDD and 1.75% on VSS
for the top alone, against its 1.9% share, and at most 1.96% (tile 1, VDD)
of 0.70 V at any tile placement with the tile's own drop added, at 1.25
times the peak, against 3% (``make ir-placements``, layout of commit
500ee04).

7 Timing views
==============

The view of each corner was written in a session with that corner alone.
The corners are those of the kit's Liberty, as the following table lists.

======  =======  =============  =====================================
Corner  Name     Conditions     Use
======  =======  =============  =====================================
SS      slow     0.63 V, 100 C  Setup and hold, the signed-off corner
TT      typical  0.70 V, 25 C   Typical timing and power
FF      fast     0.77 V, 0 C    Hold
======  =======  =============  =====================================

The views to use for each check are listed in the following table.

======  =====  ======  ==============================================
Check   Mode   Corner  Cluster view
======  =====  ======  ==============================================
Setup   func   SS      gemm_cluster_func_slow
Hold    func   SS, FF  gemm_cluster_func_slow, gemm_cluster_func_fast
Setup   shift  SS      gemm_cluster_shift_slow
Hold    shift  SS, FF  gemm_cluster_shift_slow, gemm_cluster_shift_fast
======  =====  ======  ==============================================

Each view is written from its mode's constraints without input drivers and
clock uncertainty, because the timing model would count the clock pin's
driver into every arc, and the chip applies its own drivers and
uncertainty. The 5% derates stay in. The views' setup and hold checks then
hold the derated paths inside the cluster, while their delay arcs are
written without derates, so the chip must derate those as it derates any
cell. The cluster was signed off with 20 ps of setup and 8 ps of hold
uncertainty, 5% derates on cells and nets, and BUFx2_ASAP7_75t_R on every
input, and the chip should time the views in the same way. The memories'
own 10% derate stays inside the views. The views of the cluster are built on
the tile's views of the same mode and corner. Their minimum period of clk is
653.9 ps at SS without uncertainty (layout of commit 500ee04).

The timing model keeps the checks of every pin whatever the mode's constant
pins, so the cluster's scan shift views match its functional views to within
0.4 ps (layout of commit 500ee04). Both are delivered.

The views give rst_n and presetn a setup arc to their clock pin with the
insertion delay inside, since a bound that ignores clock latency has no
form in Liberty. The chip should time both resets as asynchronous inputs,
bounded on its own side, because the cluster's sign-off covers the wire from
the pin to the first synchronizer stage (320.6 ps at SS on rst_n, layout of
commit 500ee04).

``make view-check`` compares the cluster's functional views at SS and FF
with the routed cluster, timed on its netlist with the tile's views and its
SPEF under the same view constraints, one corner a session. Every input
group's setup and hold and every output group's latest and earliest time
from the clock edge must agree within 5 ps or 3% of the routed figure,
whichever is larger. On the layout of commit 500ee04 all 64 figures agree
within 0.5 ps. The reset pairs are listed but not judged, for the reason
above. ``make view-check-fault`` times the FF view as the SS one and must
see the check fail, which it does on 30 figures.

8 Scan and test pins
====================

Scan is full in both clock domains, with 40 chains. In scan shift mode
scan_en and test_mode are 1 and both clocks run at 10 ns. Every scan flop
inverts, and each chain has an odd number of flops, so each chain delivers
its input inverted at its scan_out. The chains are listed in the following
table, from the chain trace of the shift check (layout of commit 500ee04).

=================  ======  ======  ============================
Chains             Clock   Flops   Route
=================  ======  ======  ============================
0 to 31            clk     1,441   Chain i of tile t is 4t + i
32, 33             clk     1,935   Top's core domain
34                 clk     1,933   Top's core domain
35 to 38           clk     1,485   Top's core domain
39                 pclk    83      APB bridge
=================  ======  ======  ============================

The test pins are listed in the following table.

==================  =======  ============  =======================================
Pin                 func     shift         Use
==================  =======  ============  =======================================
scan_en             0        1             Selects the scan input of every flop and
                                           opens every clock gate
test_mode           0        1             Read nowhere, every reset being
                                           synchronous
scan_in[39:0]       Any      Chain input   Chains 0 to 38 on clk, 39 on pclk
scan_out[39:0]      Ignore   Chain output  Chains 0 to 38 on clk, 39 on pclk
==================  =======  ============  =======================================

9 Open items
============

The cluster is not signed off. The items that stand open are listed in the
following table with their figures.

======================================  ===================================================
Item                                    Figure and cause
======================================  ===================================================
Static drop on VSS at peak (sign-off)   2.74% against the top's 1.9%, 19.2 mV at lane 8's
                                        second operand buffer (layout of commit 500ee04).
                                        The sign-off run counts the memories at their kit
                                        views' power plus the locked macro power, where the
                                        project's own drop check, at 3 and 5 mW a memory,
                                        reads 1.75%.
Clock tree slew                         119 ps at SS on a memory leaf buffer's input
                                        against the project's 60 ps at every tree pin, and
                                        102 of 14,108 tree pins over 60 ps at SS (layout
                                        of commit 500ee04). Sign-off's own clock pin slew
                                        check passes.
Flat timing across both levels          -14.0 ps at SS on fill input paths, where the
                                        budgets count from a mean arrival over both
                                        levels' registers. The top on the tile's views
                                        passes at +3.1 ps (layout of commit 500ee04).
Views of the final layout               Every figure marked (layout of commit 500ee04)
                                        comes from the cluster at the earlier outline,
                                        569.808 x 241.380 um, and is to be read again on
                                        the final layout.
Reset arcs of the views                 Not judged by the view check (section 7). The
                                        view's setup on rst_n is -45.7 ps at SS, where
                                        the routed cluster under its own bound gives
                                        339.9 ps (layout of commit 500ee04).
======================================  ===================================================
