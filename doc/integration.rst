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

The figures below come from the final layouts, the cluster's of commit
28d2944 and the tile's of commit 4f8f927. The views and the pin timing were
written by ``make handoff view-check`` at commit 28d2944 on those layouts,
and the clock figures by ``make gemm_cluster-clock`` and
``make gemm_tile-clock`` as the layouts were built. The power and the open
items come from the whole sign-off run of each level on the same layouts
(``signoff run signoff/gemm_cluster.toml`` and
``signoff run signoff/gemm_tile.toml``). Every other figure names its run
where it is given.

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
position along the edge measured from the south-west corner, as the
cluster's final DEF gives it. The east edge carries no pins.

=====  =====================================  ================================  =====
Edge   Pins                                   Position (um)                     Layer
=====  =====================================  ================================  =====
South  fill_data lane t+1, chains 4t to 4t+3  Under tile t, 7.7 to 546.6        M5
South  scan_en, rst_n, test_mode, clk         257.8, 257.9, 265.2, 277.3        M5
South  fill_data[63:0], fill_data[639:576]    280.3 to 301.6, 258.0 to 293.8    M5
South  fill_ready, fill_valid                 288.6, 293.7                      M5
South  scan_in, scan_out [34:32]              46.9 to 471.2                     M5
North  res_data, res_valid, res_ready         251.3 to 307.7                    M5
North  scan_in, scan_out [38:35]              77.4 to 457.5                     M5
West   scan_in[39]                            4.3                               M4
West   apb_* (81 pins)                        30.3 to 55.6                      M4
West   scan_out[39]                           44.0                              M4
West   pclk, presetn                          52.6, 53.1                        M4
=====  =====================================  ================================  =====

Lane L of fill_data holds bits 64L+63 to 64L. The pins that stand under each
tile are listed in the following table.

====  ==============  ================  ========  ================
Tile  fill_data       Position (um)     Chains    Position (um)
====  ==============  ================  ========  ================
0     [127:64]        24.0 to 57.1      0 to 3    7.7 to 56.7
1     [191:128]       93.2 to 126.7     4 to 7    77.7 to 126.8
2     [255:192]       163.0 to 197.2    8 to 11   147.7 to 196.8
3     [319:256]       223.7 to 256.7    12 to 15  217.6 to 255.4
4     [383:320]       335.3 to 341.9    16 to 19  302.8 to 336.6
5     [447:384]       387.7 to 411.9    20 to 23  357.6 to 406.6
6     [511:448]       442.8 to 476.9    24 to 27  427.6 to 476.4
7     [575:512]       510.1 to 546.5    28 to 31  497.6 to 546.6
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
table, from the clock reports of the final layout
(``make gemm_cluster-clock`` at commit 28d2944). A register's arrival is
taken midway between its early and late latency, derates included. The
spread is the first to the last of all 11,777 clock pins that the timer
takes as registers, tile and memory pins included, and the port spread is
the largest distance of one of the 1,117 registers next to the ports from
the mean.

=======  ===========  ===========  ==========  ================
Corner   Mean (ps)    Spread (ps)  Port (ps)   Worst slew (ps)
=======  ===========  ===========  ==========  ================
SS       482.0        278.1        16.3        51.3
TT       359.8        211.0        12.4        46.4
FF       290.4        171.7        11.6        44.6
=======  ===========  ===========  ==========  ================

The worst slew is taken over every pin of the tree (buffers, gates and clock
pins), so every tree pin is within the project's 60 ps at each corner.

The timing views give the earliest and the latest insertion from each clock
pin to the registers at a rising edge with zero input slew, without
derates, as the following table lists (views of ``make handoff`` at commit
28d2944).

=======  ======================  ======================
Corner   clk, min to max (ps)    pclk, min to max (ps)
=======  ======================  ======================
SS       442.3 to 517.2          111.8 to 121.3
TT       330.4 to 391.3          83.3 to 91.4
FF       266.5 to 318.4          67.6 to 74.0
=======  ======================  ======================

The tile's own tree adds 234.5 ps at SS, 173.7 ps at TT and 139.6 ps at FF
from its clk pin, with a skew of 12.9, 11.1 and 10.1 ps
(``make gemm_tile-clock`` at commit 4f8f927).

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
two tables, as the view check measured it on the routed cluster
(``make view-check`` at commit 28d2944). Every figure is the worst of its
bus, counted from the clock edge at the cluster's pin, with the 5% derates
and without uncertainty. No port path passes through a memory, so these
figures do not rest on the memories' models. The inputs ask the setup and
hold of the first table. A negative setup means that data may arrive after
the edge, and a negative hold that it may change before the edge.

===========  ===============  ===============  ==============  ==============
Inputs       Setup, SS (ps)   Setup, FF (ps)   Hold, SS (ps)   Hold, FF (ps)
===========  ===============  ===============  ==============  ==============
fill_data    -167.2           -141.8           375.6           240.5
fill_valid   -174.9           -140.7           330.1           224.5
res_ready    -209.1           -144.9           405.1           247.0
apb_paddr    3.9              -10.7            86.0            56.1
apb_pwdata   8.6              -8.7             88.1            57.4
apb_psel     185.8            82.3             20.2            24.0
apb_penable  173.2            77.8             -2.2            13.8
apb_pwrite   -5.2             -14.9            68.1            47.8
scan_in      -20.0            -22.1            373.4           241.3
===========  ===============  ===============  ==============  ==============

The outputs change within the window of the second table after the edge.

===========  ===============  ===============  ===============  ===============
Outputs      Latest, SS (ps)  Latest, FF (ps)  Earliest, SS     Earliest, FF
                                               (ps)             (ps)
===========  ===============  ===============  ===============  ===============
fill_ready   698.3            405.5            603.4            351.8
res_data     764.8            429.8            563.8            330.6
res_valid    689.7            395.2            599.6            343.8
apb_prdata   337.8            174.4            244.3            132.4
apb_pready   338.8            182.6            273.8            150.8
apb_pslverr  360.2            189.8            286.6            153.6
scan_out     728.4            416.9            262.1            140.4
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

The grid is signed off with the array origin, the centre of a VDD bump, at
(25.0, 37.5) um from the cluster's south-west corner. The abstract's supply
pins are the M9 strap pieces under each pad at that origin, 28 VDD and 27
VSS pads (``make handoff`` at commit 28d2944).

The origin was chosen by a trial drop run over one pitch, at origins 0,
12.5, 25 and 37.5 um in each direction, which found the worst drop there on
the placement of commit 500ee04. On the final placement the same run
(``make gemm_cluster-ir`` at commit 9d071c9, with its fixed estimate of 25 mW
a tile and 70 mW of top logic) finds the top's worst drop at (12.5, 37.5),
1.38% on VSS, against 1.09% at the chosen origin. Every origin of the sweep
stays within the top's 1.9% share. The drop of each tile placement with the
tile's own drop added (section 6.2) was measured at the chosen origin only.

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
cycle while both ports stream. Its power at the typical corner and the
current of each rail at 0.70 V are listed in the following table. Both rails
carry the same current.

Each tile is counted at its own sign-off power, 27.32 mW from the tile
bench's workload run (sign-off run of the tile of commit 4f8f927). The top's
logic is the sum over the instance power table of the cluster's sign-off
run at commit 28d2944, taken with the cluster bench's workload activity,
of every instance other than the tiles and the memories. The 26 memory
instances in that table carry the kit views' 8.1 and 4.1 mW, and are
counted instead at the specification's 3 mW for each 128x64 macro and 5 mW
for each 64x256 macro. The figures rest on fixed memory powers and the
tile's own peak, and are estimates.

=======================================  =========  ==========  ==============
Count                                    Power      Per rail    At 1.25 x peak
=======================================  =========  ==========  ==============
Tiles, 8 x 27.32 mW                      218.57 mW  312.2 mA    390.3 mA
Top logic                                49.24 mW   70.3 mA     87.9 mA
Memories, 18 x 3 mW and 8 x 5 mW         94.00 mW   134.3 mA    167.9 mA
Cluster                                  361.80 mW  516.9 mA    646.1 mA
=======================================  =========  ==========  ==============

Each VDD pad thus carries 18.5 mA and each VSS pad 19.1 mA on average at
peak. The current of each pad was not measured. Each tile's power from its
own activity in the cluster bench's peak window is 27.90 to 27.92 mW
(*Norham-GEMM cluster specification*, section 9.2), which would add 4.7 mW
to the cluster.

The drop at peak is measured by ``make ir-placements`` at commit 9d071c9,
run on a copy of the cluster layout of commit 28d2944 and on the tile of
commit 4f8f927. It counts the tiles and the memories as above, but takes
the top's logic at 116.68 mW, computed on the layout with every input
toggling once in two cycles, because it reads the sign-off power table only
from a passed power check. Its drop thus rests on 429.25 mW in all. The top
alone drops 1.13% on VDD and 1.44% on VSS at peak, against its 1.9% share.
With the tile's own drop added, the drop at 1.25 times the peak reaches at
most 1.73% of 0.70 V (tile 7, VSS) at any tile placement, against 3%.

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
628.2 ps at SS without uncertainty (views of ``make handoff`` at commit
28d2944).

Timed flat, with the routed netlists and parasitics of the eight tiles in
place of their views, the cluster meets setup and hold in both modes at SS
and FF. The least margins are 0.8 ps of setup at SS and 5.4 ps of hold at FF
in the functional mode (``make flat-timing`` at commit 28d2944).

The timing model keeps the checks of every pin whatever the mode's constant
pins, so the cluster's scan shift views match its functional views to within
0.5 ps in every table. Both are delivered.

The views give rst_n and presetn a setup arc to their clock pin with the
insertion delay inside, since a bound that ignores clock latency has no
form in Liberty. The chip should time both resets as asynchronous inputs,
bounded on its own side, because the cluster's sign-off covers the wire from
the pin to the first synchronizer stage (405.8 ps at SS on rst_n in the view
check's timing of the routed cluster).

``make view-check`` compares the cluster's functional views at SS and FF
with the routed cluster, timed on its netlist with the tile's views and its
SPEF under the same view constraints, one corner a session. Every input
group's setup and hold and every output group's latest and earliest time
from the clock edge must agree within 5 ps or 3% of the routed figure,
whichever is larger. On the final layouts all 64 figures agree within
0.7 ps. The reset pairs are listed but not judged, for the reason above.
``make view-check-fault`` times the FF view as the SS one and must see the
check fail, which it does on 30 of the 64 figures on the final layouts.

8 Scan and test pins
====================

Scan is full in both clock domains, with 40 chains. In scan shift mode
scan_en and test_mode are 1 and both clocks run at 10 ns. Every scan flop
inverts, so a chain with an odd number of flops delivers its input inverted
at its scan_out, and chains 34 and 38, which have an even number, deliver it
true. The chains are listed in the following table, from the shift check's
chain trace of the final netlists of the cluster of commit 28d2944 and the
tile of commit 4f8f927. The shift simulation itself was not repeated on
these netlists.

=================  ======  ======  ============================  ========
Chains             Clock   Flops   Route                         scan_out
=================  ======  ======  ============================  ========
0 to 31            clk     1,441   Chain i of tile t is 4t + i   Inverted
32, 33             clk     1,949   Top's core domain             Inverted
34                 clk     1,948   Top's core domain             True
35 to 37           clk     1,475   Top's core domain             Inverted
38                 clk     1,472   Top's core domain             True
39                 pclk    83      APB bridge                    Inverted
=================  ======  ======  ============================  ========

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

The cluster is not signed off. The release 1.0 run (``make signoff`` on a
clean checkout of commit c05e3b4) ends in SIGNOFF OPEN at the cluster, with
27 checks passed and the power and drop checks unable to run, and in SIGNOFF
PASS at the tile. The cluster's layout there differs from that of commit
28d2944, which the figures of this datasheet come from, only in the nets
rerouted at one DRC place, and its DRC check passes. The items that stand
open are listed in the following table with their figures.

======================================  ===================================================
Item                                    Figure and cause
======================================  ===================================================
Power and static drop (sign-off)        Not judged. The locked macro power table brings
                                        the kit views' 8.1 and 4.1 mW a memory down to
                                        the specification's 3 and 5 mW with values below
                                        zero, and the sign-off command refuses any value
                                        at or below zero. The project's drop check at
                                        each tile placement stands in (section 6.2).
Bump origin                             The trial sweep on the final placement finds its
                                        worst drop at (12.5, 37.5), 1.38% on VSS, and not
                                        at the chosen origin (section 6.1). The drop of
                                        each tile placement was measured at the chosen
                                        origin only.
Reset arcs of the views                 Not judged by the view check (section 7). The
                                        view's setup on rst_n is 5.6 ps at SS, where the
                                        routed cluster under its own bound gives
                                        444.2 ps.
======================================  ===================================================
