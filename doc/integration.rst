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

The figures below come from the final layouts of release 1.1, which are
those of release 1.0 byte for byte; the cluster's differs from that of
commit 28d2944 only in the nets rerouted at one DRC place. The views were
written again by ``make handoff view-check`` on the release 1.1 build, since
the GDS files are now written without time stamps; the cluster's SPEF and
Liberty also differ from those of commit 28d2944 by that reroute. On the
release build the view check gives each of the 64 pin figures below, first
measured at commit 28d2944, to within 0.05 ps, and flat timing the same
least margins (section 7). The clock figures come
from ``make gemm_cluster-clock`` and ``make gemm_tile-clock`` as the layouts
were built. The power, the drop and the open items come from the whole
sign-off run of each level in the release 1.1 run (``signoff run
signoff/gemm_cluster.toml`` and ``signoff run signoff/gemm_tile.toml``).
Every other figure names its run where it is given.

rst_n and presetn are asynchronous. The wire from each to its synchronizer's
first stage is bounded to one core period (680 ps) without clock latency,
and has no hold check.

The timing at the pins that these budgets leave is listed in the following
two tables, as the view check measured it on the routed cluster
(``make view-check`` at commit 28d2944, and again in the release 1.1 run with
the same figures). Every figure is the worst of its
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
VSS pads (``make handoff`` on the release 1.1 build).

The origin was chosen by a trial drop run over one pitch, at origins 0,
12.5, 25 and 37.5 um in each direction, which found the worst drop there on
the placement of commit 500ee04. On the final placement that trial run
(``make gemm_cluster-ir`` at commit 9d071c9, with its fixed estimate of 25 mW
a tile and 70 mW of top logic) finds the top's worst drop at (12.5, 37.5),
1.38% on VSS, against 1.09% at the chosen origin.

Clusters that abut on the chip do not share one origin, since the cluster is
559.44 um wide, no multiple of the 100 um period of each rail's bumps.
``make ir-origin-sweep`` therefore measures the top and every tile placement
at each of the 32 distinct origins on 12.5 um steps (x from 0 to 87.5 um, y
from 0 to 37.5 um, since moving the array 50 um in both directions gives the
same array), each in a folder of its own, at 1.25 times the peak with the
tile's own drop added, as ``make ir-placements`` does at the signed-off
origin. ``make ir-placements-origin`` runs the single origin (12.5, 37.5).
The results on the release 1.1 layouts are listed in the following table.

=========================  ==================  ===================  ==================  ==================
Run                        Memory count        Top at peak, worst   Placements at       Origins over a
                                                                    1.25 x, worst       limit
=========================  ==================  ===================  ==================  ==================
ir-placements-origin,      3 and 5 mW          1.533% VSS           2.171% (tile 7,     none
(12.5, 37.5)                                                        VSS)
ir-origin-sweep            3 and 5 mW          1.811% VSS at        2.503% (tile 7,     none of 32
                                               (62.5, 0.0)          VSS) at (62.5, 0)
ir-origin-sweep,           as the sign-off     3.035% VSS at        3.565% (tile 7,     18 of 32 over the
IR_MEMORY_COUNT=signoff    counts them         (62.5, 0.0)          VSS) at (62.5, 0)   top's 1.9%, 2 of
                                                                                        them over 3% at a
                                                                                        placement
=========================  ==================  ===================  ==================  ==================

On the specification's count of 3 mW a 128x64 buffer and 5 mW a store, 3%
per rail holds at every tile placement at each of the 32 origins, and the
top stays within its 1.9% share. On the sign-off's count, with each buffer
at its kit view's 8.1 mW, the project's check finds two origins over 3% at a
placement, both on VSS at tile 7, beside the south-east corner of the south
band: (62.5, 0.0) with 3.565%, which stays over 3% even without the 0.23
points by which the check reads above the sign-off at the signed-off origin
(section 6.2), and (12.5, 37.5) with 3.031%, which might not. At the
signed-off origin that count gives 2.400% (tile 7, VSS). The sign-off's own
drop check was run at the signed-off origin only, and origins off the 12.5
um steps were not analysed.

The placement rule therefore stays a requirement of the chip, since the
sign-off counts the buffers at their kit power: clusters stand multiples of
100 um apart in each direction (for instance on a 600 x 300 um pitch), so
that every cluster sees the signed-off origin. Where the chip's array puts a
cluster at another origin, the bump list is rewritten from the grid at that
origin (``make gemm_cluster-sources`` after setting the origin in the
cluster flow's bump settings), the drop of each placement is measured again
(``make ir-placements``), and ``make handoff`` draws the abstract's supply
pins at the new pads. If the buffers draw the specification's 3 mW, every
origin of the sweep keeps 3%.

6.2 Peak current
----------------

The peak workload has every tile accumulating full-entropy slices in every
cycle while both ports stream. Its power at the typical corner and the
current of each rail at 0.70 V are listed in the following table, in two
counts that differ only in the memories. The sign-off's count is that of
the sign-off's power check, on which its drop check rests: each 128x64
operand buffer at its kit view's power (8.06 to 8.10 mW; the view carries
clock-pin energy only) and each 64x256 store at its view's 4.10 to 4.12 mW
plus the locked limits' 0.9 mW. The specification's count takes 3 mW a
buffer and 5 mW a store, and is that of ``make ir-placements``. Both count
each tile at its own sign-off power, 27.32 mW from the tile bench's workload
run, and the top's logic at its power in the sign-off's instance table with
the cluster bench's workload activity. Both rails carry the same current.
The memories' views are typical-only, so all figures are estimates. They
come from the release 1.1 run.

=====================================  =========================  =========================
Count                                  Sign-off's count           Specification's count
=====================================  =========================  =========================
Tiles, 8 x 27.32 mW                    218.57 mW                  218.57 mW
Top logic                              49.24 mW                   49.24 mW
Operand buffers, 18                    145.39 mW                  54.00 mW
Stores, 8                              40.08 mW                   40.00 mW
Cluster                                453.27 mW                  361.80 mW
Per rail at peak                       647.5 mA                   516.9 mA
Per rail at 1.25 x peak                809.4 mA                   646.1 mA
Mean per VDD pad (28), per VSS (27)    23.1 mA, 24.0 mA           18.5 mA, 19.1 mA
=====================================  =========================  =========================

The current of each pad was not measured. Each tile's power from its own
activity in the cluster bench's peak window is 27.90 to 27.92 mW
(*Norham-GEMM cluster specification*, section 9.2), which would add 4.7 mW
to either count.

The drop at the signed-off origin is listed in the following table. The
sign-off's drop check judges the top on its own count; ``make
ir-placements`` judges the top at peak and each tile placement at 1.25 times
the peak with the tile's own drop added, and was also run with the memories
as the sign-off counts them (``IR_MEMORY_COUNT=signoff``). It reads 0.20 and
0.23 points above the sign-off on the same count, so its figures err on the
high side.

=======================================  ==============  ==============  =====
Figure                                   VDD             VSS             Limit
=======================================  ==============  ==============  =====
Top at peak, sign-off                    1.464%          1.898%          1.9%
Top at peak, 3 and 5 mW                  1.054%          1.224%          1.9%
Top at peak, as the sign-off counts      1.667%          2.124%          1.9%
Placements at 1.25 x, 3 and 5 mW         1.656% (t. 0)   1.710% (t. 7)   3%
Placements at 1.25 x, as sign-off        2.098% (t. 5)   2.400% (t. 7)   3%
=======================================  ==============  ==============  =====

The worst drop of the top is at clock leaf buffers in the south band: on VDD
at (378.6, 22.4) um, on VSS at its south-east corner, (542.6, 8.6) um on the
sign-off's count and (542.9, 5.9) um on the specification's. The sign-off's
VSS figure stands 0.002 points under the top's share. The maps of each
placement and rail on the specification's count are in doc/images/ir.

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
in the functional mode (``make flat-timing`` at commit 28d2944, and again in
the release 1.1 run with the same margins).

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

Both levels are signed off in release 1.1: its run (``make signoff`` on a
clean checkout of the commit that the README names) ends in SIGNOFF PASS at
the tile and at the cluster, and ``signoff run --release`` gives SIGNOFF
PASS at both. Its layouts are those of release 1.0 byte for byte (final
DEFs and databases compared by digest), whose cluster differs from that of
commit 28d2944, which the timing and clock figures of this datasheet come
from, only in the nets rerouted at one DRC place. The GDS files differ from
release 1.0 in their time stamps alone, which are no longer written, so the
views were written again in the release run. The items that stand open are
listed in the following table with their figures.

======================================  ===================================================
Item                                    Figure and cause
======================================  ===================================================
Drop margin on VSS (sign-off)           1.898% against the top's 1.9% share, on the
                                        sign-off's count with each operand buffer at its
                                        kit view's 8.1 mW (section 6.2). On the
                                        specification's 3 mW it is 1.224%.
Bump origin                             On the sign-off's count of the memories, two of
                                        32 origins break 3% at a placement by the
                                        project's check (section 6.1): clusters must
                                        stand at the signed-off origin.
Reset arcs of the views                 Not judged by the view check (section 7). The
                                        view's setup on rst_n is 5.6 ps at SS, where the
                                        routed cluster under its own bound gives
                                        444.2 ps.
======================================  ===================================================
