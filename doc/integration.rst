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

Release 2.2 is a new layout of the cluster from the RTL of record, which
holds register map revision 2, on release 2.0's outline, pin rules and
supply grid, around release 2.0's tile (section 2.5). The figures of
sections 1, 6, 7 and 8 are release 2.2's, from the release 2.2 build (clean
checkout of commit 784faff), and each names the run that made it. Only the
drop sweep on the specification's memory count (section 6.1) is release
2.0's, since it was not run again.

The outlines, pins, clock, scan and flat timing figures come from the
final layouts. The power and the drop come from the sign-off run of each
level in that build. The pin timing of the views, the drop at each tile
placement and the drop at the other bump origins are measured by the make
targets that their sections name, which ``make signoff`` runs (section 9).

1.1 Outline and pins
--------------------

The outlines are listed in the following table. The rows start 4.320 um
inside the cluster's die and 1.080 um inside the tile's on every side. Both
outlines are new in release 2.0 and unchanged since (*Norham-GEMM cluster
specification*, section 8.5).

==============  ==================  ==================  ============================
Level           Die (um)            Core (um)           Release 1.4 die (um)
==============  ==================  ==================  ============================
gemm_cluster    538.704 x 230.580   530.064 x 221.940   559.440 x 241.380
gemm_tile       55.728 x 109.620    53.568 x 107.460    58.320 x 116.640
==============  ==================  ==================  ============================

Signals route on M1 to M7 inside the cluster, and M8 and M9 carry only the
supply mesh. The abstract blocks M1 to M9 over the whole die, so the chip
routes no wire over the cluster and reaches its signal pins from the edge.

The signal pins keep the edges, layers and regions of release 2.0. The pin
placer puts each pin anew inside its region with every layout, so the
positions of release 2.2 are not those of releases 2.0 and 2.1 (section
2.5). The pins are placed by edge as the following table lists, with the
position along the edge measured from the south-west corner, as the final
DEF of the release 2.2 build gives it. The east edge carries no pins.

=====  =====================================  ================================  =====
Edge   Pins                                   Position (um)                     Layer
=====  =====================================  ================================  =====
South  fill_data lane t+1, chains 4t to 4t+3  Under tile t, 7.7 to 527.5        M5
South  scan_en, rst_n, test_mode, clk         247.4, 254.4, 255.4, 256.2        M5
South  fill_data[63:0], fill_data[639:576]    273.5 to 291.3, 247.5 to 277.9    M5
South  fill_ready, fill_valid                 258.1, 257.6                      M5
South  scan_in, scan_out [34:32]              47.0 to 440.8                     M5
North  res_data, res_valid, res_ready         246.6 to 303.9                    M5
North  scan_in, scan_out [38:35]              83.7 to 520.8                     M5
West   scan_in[39]                            4.3                               M4
West   apb_* (81 pins)                        4.4 to 53.7                       M4
West   scan_out[39]                           36.5                              M4
West   pclk, presetn                          16.6, 15.6                        M4
=====  =====================================  ================================  =====

Lane L of fill_data holds bits 64L+63 to 64L. The pins that stand under each
tile are listed in the following table.

====  ==============  ================  ========  ================
Tile  fill_data       Position (um)     Chains    Position (um)
====  ==============  ================  ========  ================
0     [127:64]        20.1 to 59.3      0 to 3    7.7 to 54.3
1     [191:128]       88.7 to 123.3     4 to 7    75.1 to 121.7
2     [255:192]       155.3 to 191.1    8 to 11   142.5 to 189.1
3     [319:256]       214.6 to 246.3    12 to 15  209.9 to 244.2
4     [383:320]       322.9 to 328.9    16 to 19  292.4 to 322.8
5     [447:384]       379.6 to 396.3    20 to 23  344.7 to 391.3
6     [511:448]       431.8 to 462.6    24 to 27  412.0 to 458.7
7     [575:512]       489.8 to 527.5    28 to 31  479.4 to 526.1
====  ==============  ================  ========  ================

The top's own core chains 32 to 38 are moved to the ends of their stitched
paths, three on the south edge and four on the north.

1.2 Clocks
----------

The cluster has two clock pins, clk (core, 680 ps) and pclk (APB, 10 ns),
which are asynchronous. clk must run at least four times as fast as pclk
(*Norham-GEMM cluster interface*, section 1). Both pins drive their own
clock trees, and every arc of the timing views counts from the edge at the
pin, with the insertion delay inside.

The insertion delay and skew of the core clock of release 2.2 are listed
in the following table, from the clock report of the cluster's final
layout (``make gemm_cluster-clock`` on the release 2.2 build). A
register's arrival is taken midway between its early and late latency,
derates included. The spread is the first to the last of all 11,938 clock
pins that the timer takes as registers, tile and memory pins included, and
the port spread is the largest distance of one of the 1,123 registers next
to the ports from the mean. The last two rows give earlier layouts at SS:
release 2.0's, which release 2.1 kept, with 11,935 clock pins, and that of
releases 1.3 and 1.4, with 11,853 (``make revision1-clock`` in the release
1.3 build of commit d63915f).

===================  ===========  ===========  ==========  ================
Corner               Mean (ps)    Spread (ps)  Port (ps)   Worst slew (ps)
===================  ===========  ===========  ==========  ================
SS                   502.4        275.7        15.6        54.0
TT                   374.8        210.7        11.7        48.0
FF                   302.5        176.7        9.7         45.8
SS, release 2.0/2.1  451.0        269.5        11.8        51.9
SS, release 1.3/1.4  482.9        310.8        15.5        54.9
===================  ===========  ===========  ==========  ================

The worst slew is taken over every pin of the tree (buffers, gates and clock
pins), so every tree pin is within the project's 60 ps at each corner. The
cluster's sign-off run in the release 2.2 build reads, on its own measures,
a clock skew of 52.5 ps, a latency of 506.1 ps and a port skew of 20.1 ps
at SS.

The timing views give the earliest and the latest insertion from each
clock pin to the registers at a rising edge with zero input slew, without
derates, as the following table lists. The SS and FF figures are read from
the clock tree path tables of the clock pins in the functional views that
the view check wrote and read in the release 2.2 build (``make
view-check``, section 7). That build wrote no typical view, so the TT
figures come from the typical view that ``make handoff`` wrote on the
layout of commit ad6cb29, which has the same clock tree. Its SS view
agrees with the release 2.2 build's to within 0.01 ps.

=======  ======================  ======================
Corner   clk, min to max (ps)    pclk, min to max (ps)
=======  ======================  ======================
SS       467.2 to 536.3          112.8 to 120.7
TT       348.5 to 406.1          84.2 to 90.7
FF       280.1 to 332.6          68.3 to 73.2
=======  ======================  ======================

The spread of the clock report above also counts the clock pins of the
tiles, which the views do not, so it is wider than the range of the views.

The tile's own tree adds 247.1 ps at SS, 181.9 ps at TT and 145.1 ps at FF
from its clk pin, on average over its 4,602 clock pins, with a spread of
17.5, 12.7 and 12.4 ps and a worst tree slew of 53.7 ps at SS (``make
gemm_tile-clock`` on the release 2.2 build, whose tile is release 2.0's).
In release 1.4 it added 235.1 ps at SS.

1.3 Port budgets and pin timing
-------------------------------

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
two tables, as the view check (``make view-check``, section 7) measured it
on the routed cluster in the release 2.2 build. Every figure is the worst
of its bus, counted from the clock edge at the cluster's pin under the view
constraints, with the 5% derates and without uncertainty or input drivers.
No port path passes through a memory, so these figures do not rest on the
memories' models. The inputs ask the setup and hold of the first table. A
negative setup means that data may arrive after the edge, and a negative
hold that it may change before the edge.

===========  ===============  ===============  ==============  ==============
Inputs       Setup, SS (ps)   Setup, FF (ps)   Hold, SS (ps)   Hold, FF (ps)
===========  ===============  ===============  ==============  ==============
fill_data    -196.6           -154.5           414.8           267.1
fill_valid   -245.1           -163.2           399.3           253.9
res_ready    -235.3           -158.3           410.9           251.7
apb_paddr    6.2              -9.9             73.0            50.4
apb_pwdata   11.3             -7.4             86.2            56.8
apb_psel     238.3            104.5            -29.7           1.5
apb_penable  184.4            78.1             -49.6           -10.7
apb_pwrite   0.0              -12.6            61.0            45.3
scan_in      -6.5             -13.8            400.0           261.7
===========  ===============  ===============  ==============  ==============

The outputs change within the window of the second table after the edge.

===========  ===============  ===============  ===============  ===============
Outputs      Latest, SS (ps)  Latest, FF (ps)  Earliest, SS     Earliest, FF
                                               (ps)             (ps)
===========  ===============  ===============  ===============  ===============
fill_ready   698.4            398.4            609.3            349.8
res_data     772.0            441.5            563.3            330.5
res_valid    705.3            404.3            601.6            350.0
apb_prdata   374.0            191.2            236.4            128.3
apb_pready   354.0            185.8            290.4            155.4
apb_pslverr  345.0            180.6            279.4            148.8
scan_out     761.7            429.1            262.7            140.5
===========  ===============  ===============  ===============  ===============

scan_en and test_mode are constant in the functional mode and have no
figures, and the resets are covered in section 7. In the same run the SS
and FF views agreed with all 64 judged figures within the check's limits,
and the largest difference was 10.1 ps, on the latest output time of
fill_ready at SS, against a limit of 21.0 ps.

2 Releases
==========

2.1 Release 1.3
---------------

Release 1.3 added register map revision 1 (*Norham-GEMM cluster
interface*, section 5.2) as a functional ECO on the routed cluster of
release 1.2. The tile was release 1.2's byte for byte. What changed for the
chip is listed in the following table.

===============================  ===================================================
Item                             Release 1.3 against release 1.2
===============================  ===================================================
Outline, pins and pin order      Unchanged, as the sign-off's frozen check keeps them
Supply grid and bump feed table  Unchanged (``make sources-check`` passes on the
                                 layout of release 1.3)
ID register                      0x4E47_0104, REVISION 1 (0x4E47_0004 in release 1.2)
Register map                     FILL_STALLS at 0x020 and RESULT_STALLS at 0x024,
                                 and an access at 0x028 or above ends with
                                 apb_pslverr
Scan chains                      Chains 32, 33, 35 and 37 longer by 1, 3, 70 and 2
                                 flops; chains 32 and 33 no longer invert
                                 (section 8)
Clock tree                       11,853 sinks (11,777), the 76 new flops among
                                 them, and the last arrival at SS 551.5 ps
                                 (518.6 ps)
Abstract (LEF)                   Written again from release 1.3's layout, and
                                 byte for byte release 1.2's (the same
                                 ``make handoff`` on both final layouts)
Timing views, netlist, SPEF      Written again from release 1.3's layout
===============================  ===================================================

Software can tell the revisions apart by ID.REVISION. On a release 1.2
cluster an access to 0x020 or 0x024 ends with apb_pslverr and has no effect.

``make handoff`` wrote the views of release 1.3 from the ECO's final
layout. Its new registers sat behind a clock gate and a leaf buffer each,
so their clock arrived latest, and the worst slew of the tree, 54.9 ps at
SS, was at one of the new clock gates (clock report ``make
revision1-clock`` on the ECO's final layout, against the project's 60 ps).
On release 1.3's layout (the clean-checkout ``make signoff`` of commit
d63915f) the view check gave 64 of 64 figures within its limits, the least
flat margins were +0.7 ps of setup at SS and +3.8 ps of hold at FF (own
flat timing), and the sign-off's drop was 1.491% (VDD) and 1.690% (VSS),
as in release 1.2.

2.2 Release 1.4
---------------

Release 1.4 replaced the tile with one that draws 22.87 mW at the
sign-off's peak workload in place of 27.32 mW (*Norham-GEMM cluster
specification*, section 9.5), and kept the cluster's layout: release 1.2's
layout rebuilt byte for byte with the revision 1 ECO, as in release 1.3.
What changed for the chip is listed in the following table.

===============================  ===================================================
Item                             Release 1.4 against release 1.3
===============================  ===================================================
Cluster outline, pins, layout    Unchanged, held by the sign-off's frozen
                                 check
Tile abstract (LEF)              Byte for byte release 1.3's
Tile GDS, netlist, SPEF          New: the recovered tile's
Tile timing views                New; 942 of 1,234 table entries at SS differ
                                 from release 1.3's by more than 5 ps and 3%
Tile clock arrival, mean         235.1, 175.1 and 141.8 ps at SS, TT and FF
                                 (234.5, 173.7 and 139.6 ps)
Tile power, peak workload        22.87 mW (27.32 mW)
Cluster power, sign-off's count  417.87 mW (453.38 mW)
===============================  ===================================================

The tile's views did not stay within the view check's tolerance of release
1.3's, since the recovered tile's port paths were placed and buffered anew.
Instead, each port was given a layout budget that lets it lose no more
than the cluster's least slack at that pin over the eight tiles, less 8
ps, and the cluster is shown closed with the new views: its sign-off gives
the setup and hold slack of release 1.3 (+4.3 ps at SS, +3.5 ps at FF, on
paths that do not touch a tile), and the project's flat timing with the
routed tile netlists gives +1.9 ps of setup at SS and +3.8 ps of hold at FF
(release 1.3: +0.7 and +3.8 ps). The largest changes against release 1.3
in the direction that costs slack are 35.0 ps of setup at op_a[51], 24.0
ps of hold at op_b[22], 54.3 ps of late output delay at pp_data[139] and
22.3 ps of early output delay at pp_data[9]; each lies at a pin where the
cluster had more slack than that.

The flat check counts its port budgets from the mean clock arrival over
the registers of both levels, three quarters of which are the tiles', and
its thinnest port paths (res_data[169] +0.65 ps, res_ready +1.68 ps in
release 1.3) let that mean move by about 1 ps at SS. The recovered tile's
trim stage therefore picked the threshold flavor of the upper four levels
of its tree to bring its mean arrival within -1.0 to +2.1 ps of release
1.3's at SS. Release 1.4 is built from its commit, 1b279f4, and release 1.3
from d63915f.

2.3 Release 2.0
---------------

Release 2.0 lays out the tile and the cluster again from the RTL, which now
holds register map revision 1 and the recovered tile, on outlines sized
from their routed cells (*Norham-GEMM cluster specification*, section 8.5).
The cluster is no longer release 1.2's layout with an ECO, and the ECO
procedure of section 3 starts from release 2.0's final layouts. Spare cell
groups at both levels serve later metal-only changes. The one functional
change synchronizes presetn into clk as well. What changes for the chip is
listed in the following table.

===============================  ===================================================
Item                             Release 2.0 against release 1.4
===============================  ===================================================
Cluster outline                  538.704 x 230.580 um die (559.440 x 241.380 um)
Cluster abstract (LEF) and pins  New. The pins keep their edges and order rules at
                                 new positions (section 1.1), so the cluster must
                                 be placed again.
Tile outline and abstract        55.728 x 109.620 um die (58.320 x 116.640 um),
                                 pins placed anew by the tile's pin rules
Views, netlist, SPEF, GDS        New at both levels
Supply grid and bump feed table  Release 1.2's grid design on the new die, with the
                                 feed points written again for it (222 VDD and 216
                                 VSS points under 22 pads of each net)
APB reset                        presetn is also synchronized into clk, and the
                                 core carries out no access from the third clk edge
                                 after presetn falls (*Norham-GEMM cluster
                                 interface*, section 6.2)
ID register                      0x4E47_0104, as in release 1.4
Spare cells                      40 groups in the cluster and 4 in each tile, their
                                 flops clocked and in the scan chains
Scan chains                      Stitched again at both levels, with 1,149 or
                                 1,151 flops a tile chain (1,441). Chains 32 to 34
                                 now invert, and 35 to 38 deliver their input
                                 true (section 8).
Clock tree                       11,935 sinks (11,853), mean arrival at SS
                                 451.0 ps (482.9 ps), section 1.2
Tile power, peak workload        22.79 mW (22.87 mW)
Cluster power, sign-off's count  420.19 mW (417.87 mW), estimates
===============================  ===================================================

The tile is laid out to its own sign-off budgets, and its clock tree is
trimmed for slew only (*Norham-GEMM cluster specification*, sections 8.7
and 8.8). The per-port budgets and the held clock arrival of release 1.4
are gone, since the cluster is laid out again around the new tile.

2.4 Release 2.1
---------------

Release 2.1 adds register map revision 2 (*Norham-GEMM cluster interface*,
section 5.2) to release 2.0's routed cluster as a metal-only ECO (section
3.4). Twenty-five spare cells of seven groups are connected, and 50 nets
are routed again with every other wire held. No cell is added, removed,
resized or moved. What changes for the chip is listed in the following
table.

===============================  ===================================================
Item                             Release 2.1 against release 2.0
===============================  ===================================================
Tile                             Byte for byte release 2.0's: DEF, GDS,
                                 abstract and views (digests checked by
                                 ``make cluster``)
Cluster outline, pins, abstract  Unchanged, as the sign-off's frozen check keeps
                                 them; the abstract written from the ECO's layout
                                 is release 2.0's byte for byte
Supply grid and bump feed table  Unchanged (``make sources-check`` passes on the
                                 ECO's layout)
ID register                      0x4E47_0204, REVISION 2 (0x4E47_0104)
CTRL register                    [3] FILL_HOLD, reset 0; the reset value stays
                                 0x0000_0003
Fill port                        Closed from the third clk edge after a write that
                                 sets FILL_HOLD; with FILL_HOLD at 0 its edges are
                                 revision 1's
Scan chains                      Unchanged: the used spare flops were already
                                 stitched
Clock tree                       Unchanged: 11,935 sinks, mean arrival at SS
                                 451.1 ps (451.0 ps)
Views, netlist, SPEF, GDS        Written again from the ECO's layout
Spare groups                     7 of 40 used (27 cells with two tie cells), 33
                                 free
Cluster power, sign-off's count  420.20 mW (420.19 mW), estimates
===============================  ===================================================

Software can tell the revisions apart by ID.REVISION. Revision 1 software
runs unchanged on release 2.1 if it writes 0 to CTRL[3].

2.5 Release 2.2
---------------

Release 2.2 lays out the cluster again from the RTL of record, which now
holds register map revision 2 and the repaired early pass of the operand
buffer. No spare cell is used. What changes for the chip is listed in the
following table.

===============================  ===================================================
Item                             Release 2.2 against release 2.1
===============================  ===================================================
Tile                             Byte for byte release 2.0's: DEF, GDS,
                                 abstract and views
Cluster floorplan and grid       Unchanged: 538.704 x 230.580 um die, release
                                 2.0's macro places, supply grid and bump feed
                                 table (``make sources-check`` finds the 222
                                 VDD and 216 VSS points on the new layout)
Cluster layout                   New: placed, clock tree built and routed again
Pins                             Same edges, layers, regions and rules at new
                                 positions (section 1.1): 872 of the 1,067
                                 signal pins moved along their edge, by at
                                 most 87.6 um (scan_out[34])
Abstract (LEF)                   New. Against release 2.1's only the pin
                                 positions above differ. Pin names,
                                 directions, layers and shape sizes, the size,
                                 the obstructions, the supply pins and the
                                 header line are the same.
Register map                     Revision 2 with ID 0x4E47_0204, as in release 2.1
Early pass                       Changed in one case (below)
Memory checks                    Derated by 10% like the memories' delays, so
                                 their setup and hold are 55 ps (50 ps). The
                                 views are written with this derate.
Scan chains                      Stitched again: chains 32 to 34 hold 1,970,
                                 1,970 and 1,968 flops and deliver their input
                                 true, chains 35 to 38 hold 1,499 each and
                                 invert (section 8)
Clock tree                       11,938 sinks (11,935), mean arrival at SS
                                 502.4 ps (451.1 ps), section 1.2
Views, netlist, SPEF, GDS        New, from the new layout
Spare groups                     40 of 40 free (33), section 4
===============================  ===================================================

The early pass changes behaviour only where a reduction's last word is
followed by words of the next reduction in the same half of the operand
buffer. That half now passes to the sequencer early, and the words of the
next reduction are issued with it (*Norham-GEMM cluster interface*,
section 5.2). In release 2.1 such a half waited for its 64th write, so the
finished reduction's results waited for later fill words. Every other port
and register behaves as in release 2.1, and software written for release
2.1 runs unchanged.

The abstract, the timing views and the netlist must be taken again, and
the chip's routes must reach the new pin positions.

3 ECO procedure
===============

3.1 Principle
-------------

An ECO changes the final layout of a released level without rebuilding it.
The released design's RTL, scripts and settings stay as they are, so that
make still builds its layout. Any change of the RTL, the reference model or
the testbench is a patch in ``eco/``, which make applies to a copy in the
build folder. The ECO runs as scripts on the released final database. Its
result is signed off with a configuration of its own, which includes the
level's locked limits, adds the ECO's own targets and holds a frozen table.
The table takes the final layout of the release that the ECO starts from
as the start, and names what the ECO may change.

A change is made in one of the two ways of the following table. The
metal-only way is used wherever the spare cells near the changed logic
suffice.

==========================  ==================================================  =======
Way                         Cells                                               Section
==========================  ==================================================  =======
Metal-only                  Spare gates and flops of the start layout,          3.2
                            rewired in place
New cells                   New cells in free sites, with fillers removed only  3.3
                            under them
==========================  ==================================================  =======

The frozen table keeps and allows the items of the following table, in the
sign-off's terms. In the tile the routing layers are M1 to M6 with V1 to V5,
and it has no M7 to M9.

===============================  ===============================  ===============================
Item                             Metal-only                       New cells
===============================  ===============================  ===============================
Ports, pins, pin order, outline  Kept                             Kept
Placement                        Kept                             Kept. Added cells are no change,
                                                                  removed fillers and swept gates
                                                                  are listed.
Base layers                      Kept, fill included              Changed only where new cells
                                                                  stand
Clock tree                       Kept                             New clock gates and flops
                                                                  listed
Netlist                          Kept but for the changed nets,   Changed
                                 which are listed
M1 to M7, V1 to V6               Kept but for the changed nets    Kept but for the new and
                                                                  changed nets
M8, M9, V7, V8                   Kept                             Kept
===============================  ===============================  ===============================

The check fails on a listed name that matches no change, so the table must
be written from the ECO's own lists of cells and nets.

3.2 Metal-only change
---------------------

The steps run as follows.

1. The patched RTL is synthesized, and the logic of each new or changed
   register is mapped onto the spare cells of the nearest complete groups.
   Their places are given in the generated tables of spare groups beside
   *Norham-GEMM cluster specification*, and every register of the register
   file, the sequencer and both ports lies within 50 um of a complete group
   (specification, section 8.6). A 2:1 multiplexer is formed from an AOI22
   and the group's INV. A new register takes a spare flop, which already
   has its clock, its scan enable and its place in a chain.
2. The used inputs are taken off the group's tie net and connected to the
   new nets, and each changed register's D pin to its new logic. No cell is
   added, removed, resized or moved, fill included.
3. Only the nets whose pins changed are routed, on M1 to M7 as needed. The
   router runs in a scratch session in which every other net is held as
   special wiring, because a plain incremental route also moves
   neighbouring wires and clock trunks. The routes are then spliced into
   the edited layout (``eco/splice_routes.py``) and checked against the held
   wires.
4. The layout is extracted and timed in both modes at SS and FF. The spare
   flops are sinks of the existing tree, so the clock tree does not change.
5. The ECO's sign-off runs the frozen check against the start layout and
   proves the ECO's final netlist equal to the changed RTL, besides its
   other checks.

3.3 Change with new cells
-------------------------

A functional change that needs more logic than the spare cells near it
adds new cells. The steps run as follows.

1. The patched RTL is synthesized. ``eco/patch_netlist.py`` compares the
   new netlist with the start's final netlist and copies the fan-in cone
   of each new and changed register into the layout, back to registers and
   ports. Registers are matched by name, and the changed ones are named on
   the command line. Gates left unread are removed.
2. Each new cell is placed in free sites beside its neighbours and
   legalized with every start cell locked. Only the fillers that overlap
   the new cells' legal places are removed, and only the sites so cleared
   are filled again. The fill of the rest of the layout stays, so that the
   frozen table lists no other fill.
3. Each new clock gate is put on a leaf of its own, or on a leaf with room,
   whose sinks have at least 10 ps of hold at FF and whose slew stays under
   the project's 60 ps with the gate added. Several new clock gates are
   never put on one shared leaf, because their load delays the clock of
   the leaf's other sinks and takes their hold margin. The hold of the
   chosen leaf's paths is checked before routing.
4. New flops are scan flops. They are stitched into the nearest chain that
   stays within 2,000 flops, never ahead of a synchronizer stage or a
   chain's first flop.
5. Repair (sizing, buffering and hold) works only on the new cells and
   nets. The new nets and the start nets whose pins changed are then routed
   as in section 3.2, step 3.
6. The ECO's sign-off runs the frozen check against the start layout and
   proves the ECO's final netlist equal to the changed RTL, besides its
   other checks.

A register whose next state changes must be named for the patch script, or
the script keeps its old cone. The proof against the changed RTL then
fails.

3.4 Record of the revision 2 ECO
--------------------------------

Release 2.1 made register map revision 2 in the metal-only way of section
3.2 on release 2.0's final cluster. Its make files and scripts stay in
``eco/`` and ``flow/revision2/``, outside the build and CI, and run at
commit 4542a01, the last commit of release 2.1. There ``make cluster``
checked the start against release 2.0's digests
(``eco/release-2.0.sha256``), connected the pins of the committed table
``eco/revision2_connections.txt`` (25 spare cells of seven groups), and
routed the 50 changed nets again with every other wire held. The first
mappings missed setup at SS by up to 246 ps in the flow, and the
sign-off's equivalence first failed on three registers. The final version
passed the ECO's sign-off, whose frozen check held M1 to M9 and V1 to V8
but for the 50 listed nets.

That ECO corrected the procedure of section 3.2 as follows.

- The nearest complete groups can stand 30 to 45 um from the changed
  logic, and a spare gate at the end of a path with little slack, or a tap
  of a weak gate's output into a distant group, costs up to 360 ps at SS.
  The mapping therefore takes buffered copies of the nets that it reads,
  and puts the new gates on inputs that arrive early, such as a spare OR
  pair of an OAI221 or the reset inputs of registers.
- The kit's scan flops give QN alone, so the 2:1 multiplexer of a new
  register is an OAI22 on the inverted data and the flop's own inverted
  output. Gates wired with their input pairs joined serve as NOR2, NAND2
  and inverters.
- A wire of about 190 um through spare buffers takes a whole cycle. A
  value needed that far away is therefore first registered beside its
  reader, in a spare flop, which adds one edge.
- The sign-off's equivalence pairs registers by name, and by behaviour
  where the names differ, so a start register left without readers can be
  paired with a new one. The changed RTL must keep every register of the
  start in use. The project's proofs of an ECO run at 8 threads, since at
  4 one of them ended without an answer.
- A net left with its driver alone has no route. The final stage judges
  the router's check against the start's own report, whose violations the
  sign-off's routing check may not see.

4 The next ECO
==============

The next ECO is made in the way of section 3, on the release then signed
off.

- Its RTL, model and testbench change is a new patch,
  ``eco/revisionN.patch``, against the RTL of that release, applied to a
  copy in a folder of its own.
- It has its own make targets, layout folder, sign-off configuration with
  the same limits, targets and frozen table.
- Its start is the final layout of that release, checked against that
  release's digests.
- It takes its spare cells from groups that earlier ECOs left unused, and
  its run record lists the spare cells that it used.

Release 2.2 uses no spare cell. All 40 groups of the cluster are free and
complete, and so are the 4 of each tile, which no ECO has used. Every
register of the register file, the sequencer and both ports lies within
the specification's 50 um of a free group. The farthest register of each
is listed in the following table, from ``make spares-check`` on the
release 2.2 build.

=============  =========  ===================================  ========  ===========
Logic          Registers  Farthest register                    Group     Reach (um)
=============  =========  ===================================  ========  ===========
Register file  362        u_registers.u_response.q[10]         spare_01  27.23
Sequencer      238        u_sequencer.depth_q[4]               spare_14  23.78
Fill port      1,485      g_lane[1].u_fill.u_write.q[36]       spare_00  26.21
Result port    1,592      u_fifo.g_port[1].u_port.q[18]        spare_36  31.29
=============  =========  ===================================  ========  ===========

5 Resets
========

Each reset is active low and asynchronous, and enters a two-stage
synchronizer in its own clock domain, so both its assertion and its release
are synchronized (*Norham-GEMM cluster specification*, section 6). From
release 2.0 presetn also enters a synchronizer in clk, in the register
file. Their minimum lengths are listed in the following table.

=======  ======  ================  ============================================
Reset    Clock   Minimum length    Effect
=======  ======  ================  ============================================
rst_n    clk     16 clk cycles     Clears the core and the tiles, while the APB
                                   side runs on
presetn  pclk    4 pclk cycles     Clears the APB bridge, while the core runs on
=======  ======  ================  ============================================

At power-up both resets must be applied, each for at least its minimum
length, with both clocks running, and presetn must fall no later than rst_n
rises. They may be released in either order. The core enters reset at the
second or third clk edge after rst_n falls. After rst_n rises, the core
carries out APB accesses from the fourth clk edge and the first fill
transfer can take place at the fifth. Where a synchronizer resolves late,
each is one edge later. The tiles leave reset at the same edge as the
top. From the edge at which the core enters reset until it leaves it,
fill_ready and res_valid are 0. An APB access that reaches the core in
reset ends with apb_pslverr set and has no effect (*Norham-GEMM cluster
interface*, section 6).

6 Power
=======

6.1 Bumps
---------

The cluster takes its supply from flip-chip bumps of the chip's array on a
50 um pitch, with 20 um pads and VDD and VSS alternating in a checkerboard.
Under the bumps the cluster has a mesh of M8 (horizontal) and M9 (vertical)
straps, 2.0 um wide on a 6.0 um pitch for each net, a third of each layer
for each net, with the M9 straps running to 0.5 um from the die's north and
south edges. Every pad on the die lies over three or four M9 straps of its
own net wherever it falls, and a pad partly off the north or south edge
over the straps under its part on the die (*Norham-GEMM cluster
specification*, section 9.1).

The grid is signed off with the array origin, the centre of a VDD bump, at
(25.0, 37.5) um from the cluster's south-west corner, fed at three points
on each M9 strap of the bump's net under each pad: the pad centre and two
thirds of the way to either edge, each taken as a square as wide as the
strap. The abstract's supply pins are the M9 strap pieces under each pad at
that origin (``make handoff``).

At that origin 22 pads of each net lie over the die and feed the grid, VDD
at 222 points and VSS at 216 (``make sources-check`` on the release 2.2
build).

Clusters that abut on the chip do not share one origin, since the cluster is
538.704 um wide, no multiple of the 100 um period of each rail's bumps.
``make ir-origin-sweep`` therefore measures the top and every tile placement
at each of the 32 distinct origins on 12.5 um steps (x from 0 to 87.5 um, y
from 0 to 37.5 um, since moving the array 50 um in both directions gives the
same array), with the memories as the sign-off counts them (section 6.2).
It holds the top's own cells at peak to 2.4% (3% at 1.25 times peak), and
each tile placement at 1.25 times peak, with the tile's own drop added, to
3%. It solves the grid as the sign-off's drop check does (section 6.3).
``make signoff`` runs the sweep on this count. The same sweep with the
memories at the specification's 3 and 5 mW is ``make ir-origin-sweep
IR_SWEEP_COUNT=specification``, which ``make signoff`` does not run.

On release 1.1's layout the sweep on the sign-off's count found one origin
over a limit, (62.5, 0.0), with 2.651% at the top and 3.226% at tile 7,
both VSS. The worst places of that layout fell into two classes. Origins
with a bump row on the south edge (y = 0) fed the south band, where the
operand buffers and most of the top's logic draw, from pads half off the
die. In release 1.1 the M9 straps ended 4.5 um (VDD) and 7.1 um (VSS)
inside the die, so those pads fed VDD at one point a strap and VSS at
none. Origins with no row near the band's south edge and no bump column
near the east edge (x = 12.5 and 62.5, y = 37.5) fed the band's south-east
corner from bumps 50 to 80 um away, through the M8 and M9 mesh. In trial
runs at those two origins on the release 1.1 layout with its M9 straps run
to the edges, with one layer's resistance at 1% of its value at a time, the
grid's worst drop fell from 2.52% and 2.55% to 0.66% and 0.74% with M9 so
lowered, to 0.70% and 0.74% with M8, to 1.15% and 1.25% with M7 and V6, to
2.24% and 2.26% with V7 and V8, and to 0.49% and 0.48% with M1 to M6. The
drop there lay mostly in the top mesh between the bumps, with M7 next, and
little in the vias. These runs were made by hand in the router's own drop
analysis, which reads about 0.2 points above the sign-off's (section 6.3),
and only their ratios are quoted.

The sweeps are summarized in the following table. The sweep on the
sign-off's count comes from the release 2.2 build (clean checkout of
commit 784faff). The sweep on the specification's count is release 2.0's,
from the clean-checkout build of commit cbcfe79, and was not run again on
release 2.2. Each counts every tile at its own sign-off power and the top's
cells at the cluster sign-off's power table.

==================================  ==============  ==============  ====================  ==========
Memory count, release               Top, VDD        Top, VSS        Worst placement       Origins
                                                                    (1.25 times peak)     over
==================================  ==============  ==============  ====================  ==========
Sign-off's (buffers 8.1 mW), 2.2    1.885%          1.845%          2.084%, tile 7, VSS   0 of 32
                                    (50.0, 37.5)    (0.0, 37.5)     (0.0, 37.5)
Specification's (3 and 5 mW), 2.0   1.066%          1.266%          1.466%, tile 7, VSS   0 of 32
                                    (50.0, 37.5)    (87.5, 37.5)    (0.0, 37.5)
==================================  ==============  ==============  ====================  ==========

Release 2.0's sweep on the sign-off's count read 1.892% and 1.842% at the
top and 2.142% at its worst placement, and release 1.4's 2.040% and 2.024%
and 2.254%. On release 2.2's layout the worst origin of the top lies at
(50.0, 37.5) for VDD, where the project's check reads 1.885%, still within
the top's 1.9% share. The sign-off keeps the origin (25.0, 37.5), at which
its own drop check reads 1.457% and 1.522%.

The earlier placement rule, that clusters stand multiples of 100 um apart
so that each sees the signed-off origin, was withdrawn when every origin on
the 12.5 um steps kept both limits on release 1.4's layout. The same holds
on release 2.2's layout on the sign-off's count, and held on release 2.0's
on both counts. Origins off those steps were not analysed. Where the chip's
array puts a cluster at another origin, its sign-off drop may be measured
there by rewriting the bump list (``make gemm_cluster-sources`` after
setting the origin in the cluster flow's bump settings), and ``make
handoff`` draws the abstract's supply pins at the new pads.

6.2 Peak current
----------------

The peak workload has every tile accumulating full-entropy slices in every
cycle while both ports stream. Its power at the typical corner and the
current of each rail at 0.70 V are listed in the following table, in two
counts that differ only in the memories. The sign-off's count is that of
the sign-off's power check, on which its drop check rests. It takes each
128x64 operand buffer at its kit view's power (8.06 to 8.10 mW, since the
view carries clock-pin energy only) and each 64x256 store at its view's
4.10 to 4.12 mW plus the locked limits' 0.9 mW. The specification's count
takes 3 mW a buffer and 5 mW a store, and is that of ``make
ir-placements``. Both count each tile at its own sign-off power, 22.79 mW
from the tile bench's workload run, and the top's logic at its power in the
sign-off's instance table with the cluster bench's workload activity. Both
rails carry the same current. The sign-off's count comes from the
cluster's sign-off run in the release 2.2 build (clean checkout of commit
784faff), and the specification's count from the same figures with the
memories at 3 and 5 mW, as ``make ir-placements`` counts them in that
build. The memories' views are typical-only, so all figures are
estimates.

=====================================  =========================  =========================
Count                                  Sign-off's count           Specification's count
=====================================  =========================  =========================
Tiles, 8 x 22.79 mW                    182.35 mW                  182.35 mW
Top logic                              51.39 mW                   51.39 mW
Operand buffers, 18                    145.34 mW                  54.00 mW
Stores, 8                              40.07 mW                   40.00 mW
Cluster                                419.14 mW                  327.74 mW
Per rail at peak                       598.8 mA                   468.2 mA
Per rail at 1.25 x peak                748.5 mA                   585.3 mA
Mean per pad, 22 of each net           27.2 mA                    21.3 mA
=====================================  =========================  =========================

The current of each pad was not measured. Each tile's power from its own
activity in the cluster bench's peak window is 23.32 to 23.35 mW
(*Norham-GEMM cluster specification*, section 9.2), which would add 4.3 mW
to either count. Release 2.0's cluster drew 420.19 and 328.81 mW. Release
1.4's tiles drew 22.87 mW each on this count, and the cluster 417.87 and
326.40 mW.

The drop at the signed-off origin is listed in the following table, from
the drop check of each level's sign-off run in the release 2.2 build, on
the sign-off's count. The sign-off's drop check judges the top against its
1.9% share and the tile against its 0.5%, and the project holds the top to
1.70% a rail (``make ir-margin``). The top's figures rest on the memories'
typical-only power and are estimates.

=======================================  ==============  ==============  =====
Figure                                   VDD             VSS             Limit
=======================================  ==============  ==============  =====
Tile at peak, sign-off                   0.263%          0.270%          0.5%
Top at peak, sign-off                    1.457%          1.522%          1.9%
                                                                         (1.70%)
=======================================  ==============  ==============  =====

The worst drop of the top is on VDD at an operand buffer macro under tile
5 (g_lane[6]), (376.6, 29.9) um, 10.2 mV, and on VSS at an operand buffer
macro under tile 0 (g_lane[1]), (18.5, 29.5) um, 10.7 mV. Release 2.0 read
1.472% and 1.547% on the same count, release 1.4 1.471% and 1.657%, and
release 1.1 1.464% and 1.898%.

``make ir-placements`` judges the top at peak and each tile placement at
1.25 times the peak on the specification's count, and the sweep of section
6.1 does so on the sign-off's count at every origin, the signed-off one
included. ``make signoff`` runs both, and ``make ir-margin`` as well.
``make ir-placements`` draws the maps of each placement and rail, and
``make ir-maps`` copies them into doc/images/ir with the maps of the
sweep's worst placement at its origin. The maps there are release 2.2's,
from the clean checkout of commit 784faff.

6.3 The project's drop check and the sign-off's
-----------------------------------------------

Up to release 1.1 the project's check read 0.20 (VDD) and 0.23 (VSS) points
above the sign-off on the same memory count at the same places (1.667% and
2.124% against 1.464% and 1.898%), and its bump list had 274 VDD feed
points where the sign-off counted 252. Both differences were traced on the
release 1.1 layout, in runs made by hand on scratch copies of the check.

The feed points. The sign-off takes its feed points from a table that the
cluster flow writes into the source tree on request
(``flow/cluster/power_sources.toml``). That table had been written from the
grid of an earlier floorplan and was not written again when the floorplan
changed: it lacked the 22 VDD points at y = 230.833 um, under the pads of the
north row at y = 237.5 um, which lie partly off the die. With them the
check's VDD figure at the worst cell moved by 0.003 points (it lies in the
south band), but beside the north edge the sign-off read 4.95 mV at a
filler at (20.7, 234.1) um where the router's analysis, fed there, read
0.20 mV. ``make sources-check`` now
writes the table again from the final layout and fails on any difference
from the committed one; on release 1.1's table it reports the 22 points
missing. The table was written again for the release 1.2 grid.

The model. With the same grid (the layout read from DEF with the same LEFs
gave the same figures), the same layer and via resistances (the layout's
values equal the kit's table, which the check now sets itself and writes
out), the same power for each of the 61,464 instances that draw (compared
one by one with the sign-off's list) and the same feed points, the two
solvers differ in how a macro's supply pins carry current. The router's
drop analysis, which the check used, gives each shape of a macro's supply
pin an equal share of the macro's current and no path between the shapes:
each of a tile's 22 M6 pin shapes took 1.774 mA of the tile's 39.03 mA.
OpenROAD, which the sign-off's drop check runs, joins the shapes into one
node: 42.74 mA passed through tile 1's pins, so that grid current runs
through the tile from its north pins to its south pins. With the tiles
drawing alone, the router gave the top's worst cell 0.68% and OpenROAD
0.88% (at tile 1's pins 3.4 and 6.1 mV); with everything drawing, 1.667% and
1.495% on VDD and 2.124% and 1.927% on VSS. The sign-off also takes each
feed point as a square as wide as the strap, where the check took a point;
that accounts for 0.03 points more (1.464% and 1.898%). The truth lies
between the two models, since a tile's pins are joined inside it through
its own grid, with resistance.

The sign-off's model is the one the project signs off with, so the check
now runs in OpenROAD on the DEF and feeds each point as the sign-off does.
On the release 1.1 layout it gives 1.461% and 1.898%, the sign-off's
figures but for the 22 points above. The notes quote the sign-off's figure
wherever it was measured, and the check's figure elsewhere (other origins,
the tile placements, the specification's count).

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
own 10% derate on their delays and on their setup and hold checks stays
inside the views. The views of the cluster are built on the tile's views
of the same mode and corner.

The cluster's minimum period of clk is 623.5 ps at SS without uncertainty,
as read from gemm_cluster_func_slow, the view that the view check read in
the release 2.2 build. That figure does not cover the paths inside a tile,
for which the tile's view of the same build (gemm_tile_func_slow, release
2.0's) gives 643.0 ps. The period of clk must therefore be at least 643.0
ps at SS before uncertainty. This agrees with the 17.0 ps of setup margin
that the tile alone has at 680 ps with 20 ps of uncertainty (below).

Timed flat, with the routed netlists and parasitics of the eight tiles in
place of their views, the cluster meets setup and hold in both modes at SS
and FF (``make flat-timing`` on the final layouts of the release 2.2
build). In the functional mode the least margins are 5.5 ps of setup at
SS, from scan_in[2] into the first flop of tile 0's chain 2, and 7.2 ps of
hold at FF, on a scan path between two registers of the top's store read
logic (g_tile[0].u_store to g_tile[3].u_store). Across the tile boundary
the least margins are 5.5 ps of setup into a tile and 42.6 ps out of one
at SS, and 13.9 ps and 28.6 ps of hold at FF. In the shift mode the least
margins are 132.8 ps and 7.2 ps. The top timed on the tile's views reads
13.1 ps and 7.2 ps in the flow, and the tile alone 17.0 ps and 8.1 ps.
Release 2.0 read 8.2 ps of setup and 8.1 ps of hold flat, and release 1.4
1.9 ps and 3.8 ps.

The timing model keeps the checks of every pin whatever the mode's constant
pins, so the cluster's scan shift views hold the same checks as its
functional views. Both are delivered.

The views give rst_n and presetn a setup arc to their clock pin with the
insertion delay inside, since a bound that ignores clock latency has no
form in Liberty. The chip should time both resets as asynchronous inputs,
bounded on its own side, because the cluster's sign-off covers the wire from
the pin to the first synchronizer stage.

``make view-check`` compares the cluster's functional views at SS and FF
with the routed cluster, timed on its netlist with the tile's views and its
SPEF under the same view constraints, one corner a session. Every input
group's setup and hold and every output group's latest and earliest time
from the clock edge must agree within 5 ps or 3% of the routed figure,
whichever is larger. The check judges 64 figures. ``make signoff`` runs
it, and it writes only the functional views at SS and FF that it reads, so
the other views come from ``make handoff``. The reset pairs are listed but
not judged, for the reason above. ``make view-check-fault`` times the FF
view as the SS one and must see the check fail.

8 Scan and test pins
====================

Scan is full in both clock domains, with 40 chains. In scan shift mode
scan_en and test_mode are 1 and both clocks run at 10 ns. Every scan flop
inverts, so a chain with an odd number of flops delivers its input inverted
at its scan_out, and a chain with an even number delivers it true. The
chains of release 2.2 are listed in the following table, with the lengths
of releases 2.0 and 2.1 beside them. The figures come from the shift check
of the placed cluster netlist of the release 2.2 build (``make
scan-shift-gemm_cluster``), which shifted through all 48,803 flops of the
40 chains in 2,034 cycles with no miss. The final netlist, traced by the
same check's chain reader, holds the same chains.

=========  ======  ====================  ====================  ============================  ========
Chains     Clock   Flops, 2.2            Flops, 2.0 and 2.1    Route                         scan_out
=========  ======  ====================  ====================  ============================  ========
0 to 31    clk     1,151, or 1,149 for   The same              Chain i of tile t is 4t + i   Inverted
                   i = 3
32, 33     clk     1,970 each            1,963 each            Top's core domain             True
34         clk     1,968                 1,961                 Top's core domain             True
35 to 37   clk     1,499 each            1,504 each            Top's core domain             Inverted
38         clk     1,499                 1,502                 Top's core domain             Inverted
39         pclk    83                    83                    APB bridge                    Inverted
=========  ======  ====================  ====================  ============================  ========

Each tile holds 4,602 scan flops, the eight of its spare groups included,
and the top 11,987, the 80 of its spare groups included. Against releases
2.0 and 2.1, chains 32 to 34 now deliver their input true and chains 35 to
38 deliver it inverted, so a test program written for them must take the
new lengths and polarities.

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

Release 1.4 was signed off. Its run (``make signoff`` on a clean checkout
of commit 1b279f4) ended in SIGNOFF PASS at the recovered tile (27 checks
passed) and at the cluster of register map revision 1 (30 passed), and
``signoff run --release`` gave SIGNOFF PASS at both.

Release 2.0 is signed off. Its run (``make signoff`` on a clean checkout
of commit cbcfe79) ended in SIGNOFF PASS at the tile (27 checks passed)
and at the cluster (30 passed), every project check of the run passed,
and ``signoff run --release`` gave SIGNOFF PASS at both (28 and 31
checks). The cluster's first whole run, on the layout before its DRC place,
had failed the DRC check on one V0.M1.AUX.3 marker at (316.20, 7.97) um,
whose nets the final layout routes again (*Norham-GEMM cluster
specification*, section 8.2).

Release 2.1 is signed off. Its run (``make signoff`` on a clean checkout
of commit 8b66b88, resumed at 9f893a8 after make cluster gained the
synthesis of the changed RTL) ended in SIGNOFF PASS at the tile (27 checks
passed) and at the revision 2 cluster (30 passed, the frozen check
against release 2.0's final layout among them), every project check of the
run passed, and ``signoff run --release`` gave SIGNOFF PASS at both
(the tile 28 checks passed, the cluster 31, on the working build, whose final
DEFs are the clean run's byte for byte).

Release 2.2 is signed off. Its run (``make signoff`` on a clean checkout
of commit 784faff) ended in SIGNOFF PASS at the tile (27 checks passed)
and at the cluster of the new layout (30 passed), and every project check
of the run passed, the view check with 64 of 64 figures within its
limits among them. ``signoff run --release`` gave SIGNOFF PASS at both
(the tile 28 checks passed, the cluster 31) on the working build, whose
final DEFs are the clean run's byte for byte. CI's run (``.ci/run``) on a
fresh clone of commit 784faff passed in 781 s.

After the power-up reset every register of the register file, COUNT and the
stall counters among them, holds its reset value in four-state simulation
too, now that presetn is synchronized into clk. The four-state run of the
cluster testbench's control test passes at seeds 1 to 16 (*Norham-GEMM
cluster specification*, section 4.8).

The items that stand open are listed in the following table with their
figures.

======================================  ===================================================
Item                                    Figure and cause
======================================  ===================================================
Bump origins off the 12.5 um steps      Not analysed (section 6.1).
Reset arcs of the views                 Not judged by the view check (section 7).
DRC windows                             The sign-off DRC deck ran on 36 of the tile's 66
                                        windows and on 260 of the cluster's 1,296 in the
                                        whole runs, so the other windows were not
                                        checked.
Stall at the fill port's opening        Where the reset synchronizers resolve an edge
                                        apart, a fill stall at the edge at which the
                                        port opens may be left out of FILL_STALLS
                                        (*Norham-GEMM cluster interface*, section 5.2).
======================================  ===================================================
