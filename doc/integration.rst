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

The figures below come from the final layouts of release 1.2, except where
they name release 1.3 or 1.4, whose changes are given in section 2. Up to
release 1.3 the tile was release 1.1's byte for byte, and release 1.4's
tile keeps its abstract; the cluster's differs from release 1.1's
only on M8, M9 and the vias V7 and V8, and its parasitics were extracted
again, so the views were written again by ``make handoff view-check`` on the
release 1.2 build. The pin figures below are that view check's (they moved
by at most 0.8 ps from release 1.1's). The clock figures come from ``make
gemm_cluster-clock`` and ``make gemm_tile-clock`` as the layouts were built.
The power, the drop and the open items come from the whole sign-off run of
each level in the release 1.2 run (``signoff run signoff/gemm_cluster.toml``
and ``signoff run signoff/gemm_tile.toml``). Every other figure names its
run where it is given.

1.1 Outline and pins
--------------------

The outlines are listed in the following table. The rows start 4.320 um
inside the cluster's die and 1.080 um inside the tile's on every side. Both
are unchanged since release 1.0, and the sign-off's frozen check keeps the
cluster's outline, pins and pin order in release 1.3.

==============  ==================  ==================
Level           Die (um)            Core (um)
==============  ==================  ==================
gemm_cluster    559.440 x 241.380   550.800 x 232.740
gemm_tile       58.320 x 116.640    56.160 x 114.480
==============  ==================  ==================

Signals route on M1 to M7 inside the cluster, and M8 and M9 carry only the
supply mesh. The abstract blocks M1 to M9 over the whole die, so the chip
routes no wire over the cluster and reaches its signal pins from the edge.

The signal pins are placed by edge as the following table lists, with the
position along the edge measured from the south-west corner, as the
cluster's final DEF gives it (commit 28d2944, the same in every release
since). The east edge carries no pins.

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

1.2 Clocks
----------

The cluster has two clock pins, clk (core, 680 ps) and pclk (APB, 10 ns),
which are asynchronous. clk must run at least four times as fast as pclk
(*Norham-GEMM cluster interface*, section 1). Both pins drive their own
clock trees, and every arc of the timing views counts from the edge at the
pin, with the insertion delay inside.

The insertion delay and skew of the core clock of release 1.3 are listed in
the following table, from the clock report of the ECO's final layout
(``make revision1-clock`` in the release 1.3 build of commit d63915f). A
register's arrival is taken midway between its early and late latency,
derates included. The spread is the first to the last of all 11,853 clock
pins that the timer takes as registers, tile and memory pins included, and
the port spread is the largest distance of one of the 1,119 registers next
to the ports from the mean.

=======  ===========  ===========  ==========  ================
Corner   Mean (ps)    Spread (ps)  Port (ps)   Worst slew (ps)
=======  ===========  ===========  ==========  ================
SS       482.9        310.8        15.5        54.9
TT       360.4        228.5        11.6        47.0
FF       290.9        181.5        11.0        45.2
=======  ===========  ===========  ==========  ================

The worst slew is taken over every pin of the tree (buffers, gates and clock
pins), so every tree pin is within the project's 60 ps at each corner.

The timing views give the earliest and the latest insertion from each clock
pin to the registers at a rising edge with zero input slew, without
derates, as the following table lists. These figures come from the views
of ``make handoff`` at commit 28d2944 and were not read again from the
views of later releases.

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
two tables, as the view check measured it on the routed cluster
(``make view-check`` in the release 1.2 run). Every figure is the worst of its
bus, counted from the clock edge at the cluster's pin, with the 5% derates
and without uncertainty. No port path passes through a memory, so these
figures do not rest on the memories' models. The inputs ask the setup and
hold of the first table. A negative setup means that data may arrive after
the edge, and a negative hold that it may change before the edge.

===========  ===============  ===============  ==============  ==============
Inputs       Setup, SS (ps)   Setup, FF (ps)   Hold, SS (ps)   Hold, FF (ps)
===========  ===============  ===============  ==============  ==============
fill_data    -167.5           -142.0           376.3           240.9
fill_valid   -175.7           -141.0           330.9           224.9
res_ready    -209.3           -145.0           405.3           247.1
apb_paddr    3.8              -10.7            86.2            56.2
apb_pwdata   8.5              -8.7             88.1            57.4
apb_psel     185.7            82.3             20.1            23.9
apb_penable  173.0            77.7             -2.0            13.9
apb_pwrite   -5.2             -14.9            68.1            47.8
scan_in      -19.9            -22.1            373.6           241.5
===========  ===============  ===============  ==============  ==============

The outputs change within the window of the second table after the edge.

===========  ===============  ===============  ===============  ===============
Outputs      Latest, SS (ps)  Latest, FF (ps)  Earliest, SS     Earliest, FF
                                               (ps)             (ps)
===========  ===============  ===============  ===============  ===============
fill_ready   699.1            405.9            604.2            352.2
res_data     765.2            429.9            564.1            330.8
res_valid    690.2            395.4            600.0            344.0
apb_prdata   337.8            174.4            244.1            132.3
apb_pready   338.7            182.6            273.8            150.7
apb_pslverr  360.1            189.8            286.6            153.6
scan_out     729.1            417.4            262.0            140.4
===========  ===============  ===============  ===============  ===============

2 Releases
==========

2.1 Release 1.3
---------------

Release 1.3 adds register map revision 1 (*Norham-GEMM cluster interface*,
section 5.2) as a functional ECO on the routed cluster of release 1.2
(section 3). The tile is release 1.2's byte for byte. What changes for the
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

``make handoff`` writes the views of release 1.3 from the ECO's final layout
(``build/gemm_cluster-revision1``). Its new registers sit behind a clock gate
and a leaf buffer each, so their clock arrives latest, and the worst slew of
the tree, 54.9 ps at SS, is at one of the new clock gates (clock report
``make revision1-clock`` on the ECO's final layout, against the project's
60 ps). The pin timing of section 1, the drop of section 6 and the flat
timing of section 7 are release 1.2's. On release 1.3's layout (the
clean-checkout ``make signoff`` of commit d63915f) the view check gives 64
of 64 figures within its limits, the least flat margins are +0.7 ps of
setup at SS and +3.8 ps of hold at FF (own flat timing), and the
sign-off's drop is 1.491% (VDD) and 1.690% (VSS), as in release 1.2.

2.2 Release 1.4
---------------

Release 1.4 replaces the tile with one that draws 22.87 mW at the
sign-off's peak workload in place of 27.32 mW (*Norham-GEMM cluster
specification*, section 9.5), and keeps the cluster's layout: release 1.2's
layout rebuilt byte for byte with the revision 1 ECO, as in release 1.3.
What changes for the chip is listed in the following table.

===============================  ===================================================
Item                             Release 1.4 against release 1.3
===============================  ===================================================
Cluster outline, pins, layout    Unchanged; ``make revision1-start`` and the
                                 sign-off's frozen check hold them
Tile abstract (LEF)              Byte for byte release 1.3's (``make recovered``
                                 compares them)
Tile GDS, netlist, SPEF          New: the recovered tile's
Tile timing views                New; 942 of 1,234 table entries at SS differ
                                 from release 1.3's by more than 5 ps and 3%
Tile clock arrival, mean         235.1, 175.1 and 141.8 ps at SS, TT and FF
                                 (234.5, 173.7 and 139.6 ps)
Tile power, peak workload        22.87 mW (27.32 mW)
Cluster power, sign-off's count  417.87 mW (453.38 mW)
===============================  ===================================================

The tile's views do not stay within the view check's tolerance of release
1.3's, since the recovered tile's port paths are placed and buffered anew.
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
trim stage therefore picks the threshold flavor of the upper four levels
of its tree to bring its mean arrival within -1.0 to +2.1 ps of release
1.3's at SS.

``make handoff`` writes the recovered tile's views and the cluster's.
``make signoff`` builds release 1.3's tile too, as the cluster's layout is
made with its views. Release 1.3 is built from its commit, d63915f.

3 ECO procedure
===============

3.1 Principle
-------------

A functional ECO changes the routed layout of a released cluster without
rebuilding it. The released design's RTL, scripts and settings stay as they
are, so that make still builds its layout. Any change of the RTL, the
reference model or the testbench is a patch in ``eco/``, which make applies
to a copy in the build folder. The ECO runs as scripts on the released
layout, and the result is signed off with its own configuration, with the
released design's limits and a frozen table that names what it may change.

For release 1.3 the start is release 1.2's final layout in
``build/gemm_cluster``, whose DEF and GDS ``make revision1-start`` checks
byte for byte against release 1.2's digests. ``eco/revision1.patch`` is
applied to a copy in ``build/eco/revision1``, and the changed RTL is
synthesized into ``build/synth/gemm_cluster-revision1``. The ECO's layout is
written to ``build/gemm_cluster-revision1``, and ``make cluster`` builds
both layouts.

3.2 Steps
---------

The steps run as follows.

1. The patched RTL is synthesized, which gives the new netlist.
2. ``eco/patch_netlist.py`` compares the new netlist with the base, which
   is release 1.2's final netlist for the layout and release 1.2's
   synthesized netlist for the proof without layout. Registers are matched
   by name without the suffix that synthesis gives their kind. New
   registers are those of the new netlist alone (84 in revision 1, clock
   gates included), and changed registers are named on the command line
   (``u_registers.u_response.q*``, 33 registers). The script copies the
   fan-in cone of each new and changed register from the new netlist, back
   to registers and ports. Copied gates and nets take
   the prefix ``eco_``, and new registers keep the new netlist's names. The
   changed registers' data pins are connected to the copied cones, and the
   gates that are then left unread are removed (145 cells). In the layout
   an input port that feeds the patch drives it through one buffer of the
   patch's own at the pin, so that the port net gains one small load and no
   long wire. The same script writes the patched netlist
   for the proof or an edit script for the layout.
3. CI (``make check``) proves the patch applied to release 1.2's
   synthesized netlist equal to the changed RTL (``make
   equiv-revision1_patch``, 3 s). Its fault run ``make
   revision1-patch-fault`` leaves the D connection of result_stall_q out of
   the patch, and the proof must reject it.
4. The layout stages run on release 1.2's final database, with every start
   cell's place recorded and checked after each step.

   - ``flow/cluster/revision_edit.tcl`` applies the patch. Each new cell
     aims at the mean place of its neighbours, and the result flag at the
     res_ready pin. Each new bank, a clock gate and its flops, moves as a
     whole to the nearest 15 um square whose free sites hold three times
     its flops. Fill is removed in a window around each new cell, and only
     where no held M1 or M2 wire lies over it, because the new flops and
     clock gates have M1 and M2 shapes of their own; the swept cells' sites
     are filled at once, so that no new flop lands under a held M2 wire
     end there. The first of three passes clears its windows around the
     new cells' places before legalization, which in release 1.3 took
     127,964 fill cells, most of the die's (section 9). Legalization runs
     with every start cell locked. New flops are scan flops. Their clock
     comes from the leaf net of the nearest ungated start flop on clk, and
     each new clock gate is an ICGx4DC on such a leaf with one BUFx12f leaf
     buffer for its bank. Scan enable comes from one buffer of the ECO's own
     on one start net of scan_en. New flops are stitched in groups into the
     nearest of the top's chains that stays within 2,000 flops, never ahead
     of a synchronizer stage or a chain's first flop, each group entered
     through one buffer beside the start flop that it follows. Repair
     (sizing, buffering and hold) works only on the new cells and nets,
     with every start cell and net held, in three rounds with legalization.
     Setup is repaired to a margin of 150 ps, because the new nets, routed
     around held wires, run longer than placement estimates them, and hold
     to the flow's 8 ps.
     The empty sites are then filled again, over the whole die.
   - ``flow/cluster/revision_route.tcl`` routes only the new nets and the
     start nets whose pins changed (902 nets, 215 of them start nets), in
     a scratch session in which every other net is made special wiring, so
     that the router can neither move nor rip it up.
     ``eco/splice_routes.py`` copies these routes into the edited DEF.
     OpenROAD's check (``flow/cluster/revision_check.tcl``) then checks the
     spliced routes against the held wires; where one breaks a rule, its
     place is kept out and the nets are routed again, three rounds at most
     (the release build needed one).
   - ``flow/cluster/revision_final.tcl`` reads the spliced layout, checks
     its routes (0 router violations), extracts and times it.

5. The sign-off's frozen check compares the final layout with release 1.2's
   final DEF. It keeps ports, pins, pin order, outline, placement and every
   layer from M1 to M9 with V1 to V8, except the names of the frozen table:
   the prefix ``eco_`` (the patch's new nets), the removed cells and nets,
   and the 215 start nets whose pins changed. Added cells, the new
   registers among them, and the fill that the new cells replaced are no
   change to the items kept, and the check fails on a name of the table
   that matches no change. ``eco/frozen_table.py`` writes the table from the stages' lists
   (``make revision1-frozen-table``), and ``make revision1-frozen-check``
   fails where the committed table differs from the build's.

The make targets of the ECO are listed in the following table.

================================  ===================================================
Target                            What it does
================================  ===================================================
``make revision1-sources``        The patched copy of rtl/, model/ and tb/
``make revision1-start``          Release 1.2's final DEF and GDS against their
                                  digests
``make revision1``                The ECO's layout to GDS, with its picture and
                                  clock report
``make revision1-frozen-table``   The frozen table written from the build
``make revision1-frozen-check``   The committed frozen table against the build's
``make equiv-revision1_patch``    The patch on release 1.2's synthesized netlist
                                  against the changed RTL (CI)
``make revision1-patch-fault``    The same proof on a patch with one connection
                                  left out, which must fail (CI)
``make equiv-revision1_final``    The ECO's final netlist against the changed RTL
``make function-revision1``       The sign-off's design, bench, coverage and mutant
                                  checks on the changed RTL (CI)
``make reset-x-revision1``        Four-state reset check of the changed RTL, the
                                  new registers watched from the first CTRL write
                                  (CI)
``make reset-x-fault-revision1``  The same check on a copy whose counter segments
                                  neither reset nor clear, which must fail (CI)
``make scan-shift-revision1``     Scan shift through every chain of the ECO's final
                                  netlist
``make signoff-revision1``        The whole sign-off of gemm_cluster-revision1
================================  ===================================================

``make signoff`` runs the tile's sign-off and that of release 1.3
(``signoff-revision1``), then the project's own checks, which run on the
ECO's layout. The sign-off of release 1.2's cluster (``signoff-gemm_cluster``)
is not run again, since ``make revision1-start`` shows that its layout is
the one signed off. The configuration ``signoff/gemm_cluster-revision1.toml``
includes the cluster's locked limits, names the patched copy's design and
the changed RTL's netlist, and takes the frozen table
``signoff/gemm_cluster-revision1.frozen.toml``.

4 The next ECO
==============

The next ECO is made the same way, on the release then signed off.

- Its RTL, model and testbench change is a new patch,
  ``eco/revisionN.patch``, against the RTL of that release, applied to a
  copy in a folder of its own.
- It has its own make targets, layout folder, sign-off configuration and
  frozen table, with the same limits.
- Its changed registers are listed for the patch script, as
  ``u_registers.u_response.q*`` was for revision 1.
- Its start is the final layout of that release, checked against that
  release's digests, and it runs the same scripts.

A register whose next state changes must be listed, or the patch script
keeps its old cone. The proof against the changed RTL would then fail, and
CI runs it for that reason.

Two faults of release 1.3's ECO stay listed for the next one, which
avoids them as follows.

- Fill. In release 1.3 the edit stage replaced the fill of most of the die
  (section 9), since it cleared fill in windows around the new cells'
  first places and the fill stage then refilled every free site. The next
  ECO legalizes its cells first, removes the fill cells that overlap their
  legal places and nothing else, and fills only the sites so cleared, so
  that the frozen table lists no other fill.
- Clock gates. Three new clock gates on one leaf (clknet_leaf_71_clk) took
  release 1.3's worst hold path from +19.4 to +3.8 ps at FF in OpenROAD's
  timing of both final layouts (specification, section 8.6). The next ECO
  puts each new clock gate on a leaf whose sinks have at least 10 ps of
  hold at FF, one gate a leaf, and checks the hold of that leaf's paths
  before routing.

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

Clusters that abut on the chip do not share one origin, since the cluster is
559.44 um wide, no multiple of the 100 um period of each rail's bumps.
``make ir-origin-sweep`` therefore measures the top and every tile placement
at each of the 32 distinct origins on 12.5 um steps (x from 0 to 87.5 um, y
from 0 to 37.5 um, since moving the array 50 um in both directions gives the
same array), with the memories as the sign-off counts them (section 6.2):
the top's own cells at peak against 2.4% (3% at 1.25 times peak), and each
tile placement at 1.25 times peak, with the tile's own drop added, against
3%. It solves the grid as the sign-off's drop check does (section 6.3). The
worst figures of each origin in the release 1.4 run (release 1.3's layout
with the recovered tile's power) are listed in the following table; every
origin meets both limits. Release 1.3 read at most 2.091% at the top and
2.584% at a placement.

======  ======  =======  =======  ==============  ==============
Origin  Origin  Top VDD  Top VSS  Worst tile,     Worst tile,
x, um   y, um   at peak  at peak  VDD, 1.25 x     VSS, 1.25 x
======  ======  =======  =======  ==============  ==============
0.0     0.0     1.047%   1.066%   1.406% (t. 5)   1.513% (t. 5)
0.0     12.5    1.305%   1.081%   1.457% (t. 5)   1.403% (t. 5)
0.0     25.0    1.380%   1.209%   1.612% (t. 5)   1.337% (t. 5)
0.0     37.5    1.527%   1.370%   1.783% (t. 5)   1.470% (t. 5)
12.5    0.0     1.241%   1.284%   1.621% (t. 7)   1.525% (t. 5)
12.5    12.5    1.296%   1.592%   1.460% (t. 5)   1.732% (t. 7)
12.5    25.0    1.378%   1.807%   1.588% (t. 5)   1.975% (t. 7)
12.5    37.5    1.529%   2.024%   1.783% (t. 5)   2.239% (t. 7)
25.0    0.0     1.065%   1.120%   1.370% (t. 3)   1.489% (t. 5)
25.0    12.5    1.272%   1.222%   1.408% (t. 4)   1.443% (t. 5)
25.0    25.0    1.325%   1.434%   1.538% (t. 5)   1.441% (t. 7)
25.0    37.5    1.471%   1.657%   1.687% (t. 5)   1.742% (t. 7)
37.5    0.0     1.049%   1.082%   1.431% (t. 4)   1.345% (t. 5)
37.5    12.5    1.185%   1.230%   1.434% (t. 5)   1.369% (t. 5)
37.5    25.0    1.227%   1.438%   1.445% (t. 5)   1.448% (t. 5)
37.5    37.5    1.342%   1.646%   1.571% (t. 5)   1.602% (t. 0)
50.0    0.0     1.035%   1.083%   1.499% (t. 5)   1.345% (t. 5)
50.0    12.5    1.182%   1.237%   1.428% (t. 5)   1.325% (t. 5)
50.0    25.0    1.212%   1.339%   1.445% (t. 5)   1.507% (t. 5)
50.0    37.5    1.329%   1.497%   1.575% (t. 2)   1.697% (t. 5)
62.5    0.0     1.107%   1.387%   1.499% (t. 5)   1.731% (t. 7)
62.5    12.5    1.689%   1.174%   1.826% (t. 7)   1.517% (t. 7)
62.5    25.0    1.865%   1.251%   2.045% (t. 7)   1.478% (t. 7)
62.5    37.5    2.040%   1.419%   2.254% (t. 7)   1.706% (t. 5)
75.0    0.0     1.041%   1.114%   1.448% (t. 5)   1.354% (t. 3)
75.0    12.5    1.391%   1.135%   1.428% (t. 0)   1.255% (t. 6)
75.0    25.0    1.565%   1.219%   1.642% (t. 7)   1.434% (t. 5)
75.0    37.5    1.741%   1.369%   1.872% (t. 7)   1.619% (t. 5)
87.5    0.0     0.994%   1.066%   1.373% (t. 5)   1.370% (t. 4)
87.5    12.5    1.376%   1.088%   1.455% (t. 5)   1.330% (t. 5)
87.5    25.0    1.535%   1.196%   1.513% (t. 4)   1.384% (t. 5)
87.5    37.5    1.692%   1.350%   1.693% (t. 4)   1.498% (t. 5)
======  ======  =======  =======  ==============  ==============

The table comes from ``make ir-origin-sweep`` in the release 1.4 run. The
worst figures are 2.040% (VDD, origin (62.5, 37.5)) and 2.024% (VSS,
(12.5, 37.5)) at the top, at an operand buffer macro at the south band's
south-east corner, and 2.254% at tile 7 (VDD, (62.5, 37.5)); the maps of
that placement are ``doc/images/ir/worst_origin_tile_7_VDD.png`` and
``_VSS.png``. Release 1.3, with 27.32 mW tiles, read 2.091%, 2.089% and
2.584%. With the memories at the specification's 3 and 5 mW the same
sweep (``IR_SWEEP_COUNT=specification``) gave at most 1.226% (VDD) and
1.266% (VSS) at the top and 1.903% at tile 7 (VSS, (12.5, 37.5)) on
release 1.2's layout, with no origin over a limit; it was not completed on
release 1.4. On release 1.1's layout the sweep on the
sign-off's count found one origin over a limit, (62.5, 0.0), with 2.651%
at the top and 3.226% at tile 7, both VSS.

The worst places fall into two classes. Origins with a bump row on the
south edge (y = 0) feed the south band, where the operand buffers and most
of the top's logic draw, from pads half off the die; in release 1.1 the M9
straps ended 4.5 um (VDD) and 7.1 um (VSS) inside the die, so those pads fed
VDD at one point a strap and VSS at none, and the top's VSS drop at (62.5,
0.0) reached 2.651% with tile 7 at 3.226%, the one miss of the release 1.1
layout in this sweep. Origins with no row near the band's south edge and
no bump column within 46 um of the east edge (x = 12.5 and 62.5, y = 37.5)
feed the band's south-east corner from bumps 50 to 80 um away, through the
M8 and M9 mesh. In trial runs at those two origins on the release 1.1
layout with its M9 straps run to the edges, with one layer's resistance at
1% of its value at a time, the grid's worst drop fell from 2.52% and 2.55%
to 0.66% and 0.74% with M9 so
lowered, to 0.70% and 0.74% with M8, to 1.15% and 1.25% with M7 and V6, to
2.24% and 2.26% with V7 and V8, and to 0.49% and 0.48% with M1 to M6: the
drop there is mostly in the top mesh between the bumps, with M7 next, and
little in the vias. These runs were made by hand in the router's own drop
analysis, which reads about 0.2 points above the sign-off's (section 6.3),
and only their ratios are quoted.

The earlier placement rule, that clusters stand multiples of 100 um apart
so that each sees the signed-off origin, is withdrawn: every origin on the
12.5 um steps keeps both limits. Origins off those steps were not analysed.
Where the chip's array puts a cluster at another origin, its sign-off drop
may be measured there by rewriting the bump list (``make
gemm_cluster-sources`` after setting the origin in the cluster flow's bump
settings), and ``make handoff`` draws the abstract's supply pins at the new
pads.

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
each tile at its own sign-off power, 22.87 mW from the tile bench's workload
run (release 1.4's tile), and the top's logic at its power in the
sign-off's instance table with the cluster bench's workload activity. Both
rails carry the same current. The memories' views are typical-only, so all
figures are estimates. They come from the release 1.4 run.

=====================================  =========================  =========================
Count                                  Sign-off's count           Specification's count
=====================================  =========================  =========================
Tiles, 8 x 22.87 mW                    182.97 mW                  182.97 mW
Top logic                              49.43 mW                   49.43 mW
Operand buffers, 18                    145.39 mW                  54.00 mW
Stores, 8                              40.08 mW                   40.00 mW
Cluster                                417.87 mW                  326.40 mW
Per rail at peak                       597.0 mA                   466.3 mA
Per rail at 1.25 x peak                746.2 mA                   582.9 mA
Mean per VDD pad (28), per VSS (27)    21.3 mA, 22.1 mA           16.7 mA, 17.3 mA
=====================================  =========================  =========================

The current of each pad was not measured. Each tile's power from its own
activity in the cluster bench's peak window is 23.40 to 23.42 mW
(*Norham-GEMM cluster specification*, section 9.2), which would add 4.3 mW
to either count. Release 1.3's tiles drew 27.32 mW each on this count, and
the cluster 453.28 and 361.81 mW.

The drop at the signed-off origin is listed in the following table, from
the release 1.4 run. The sign-off's drop check judges the top on its own
count against the top's 1.9% share, and the project holds it to 1.70% a
rail (``make ir-margin``); ``make ir-placements`` judges the top at peak and
each tile placement at 1.25 times the peak on the specification's count,
and the sweep of section 6.1 does so on the sign-off's count.

=======================================  ==============  ==============  =====
Figure                                   VDD             VSS             Limit
=======================================  ==============  ==============  =====
Top at peak, sign-off                    1.471%          1.657%          1.9%
                                                                         (1.70%)
Top at peak, as the sign-off counts      1.471%          1.657%          1.9%
Top at peak, 3 and 5 mW                  0.906%          0.943%          1.9%
Placements at 1.25 x, as sign-off        1.687% (t. 5)   1.742% (t. 7)   3%
Placements at 1.25 x, 3 and 5 mW         1.272% (t. 1)   1.252% (t. 6)   3%
=======================================  ==============  ==============  =====

The worst drop of the top on the sign-off's count is on VDD at a clock leaf
buffer in the south band, (378.6, 22.4) um, and on VSS at an operand buffer
macro at the band's south-east corner, (539.7, 29.5) um, 0.043 points under
the project's 1.70% (release 1.3: 1.491% and 1.690%, with 27.32 mW tiles).
On the specification's count the VSS figure lies at a clock leaf buffer at
(542.6, 8.6) um. Release 1.1 gave 1.464% and 1.898% at the sign-off. The maps of each placement and rail on the
specification's count, and of the sweep's worst placement at its origin on
the sign-off's count, are in doc/images/ir.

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
own 10% derate stays inside the views. The views of the cluster are built on
the tile's views of the same mode and corner. Their minimum period of clk is
628.2 ps at SS without uncertainty (views of ``make handoff`` at commit
28d2944).

Timed flat, with the routed netlists and parasitics of the eight tiles in
place of their views, the cluster meets setup and hold in both modes at SS
and FF. The least margins are 0.04 ps of setup at SS (on res_data[169])
and 5.3 ps of hold at FF in the functional mode, in the release 1.2 run;
release 1.1 had 0.8 and 5.4 ps, and the change is the new M8 over the top's
M7 wires.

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
0.7 ps (views written again with ``make handoff`` on the release 1.2 build;
the figures of this section that name commit 28d2944 were not read again
from them). The reset pairs are listed but not judged, for the reason above.
``make view-check-fault`` times the FF view as the SS one and must see the
check fail, which it does on 30 of the 64 figures on the final layouts.

8 Scan and test pins
====================

Scan is full in both clock domains, with 40 chains. In scan shift mode
scan_en and test_mode are 1 and both clocks run at 10 ns. Every scan flop
inverts, so a chain with an odd number of flops delivers its input inverted
at its scan_out, and chains with an even number (32, 33, 34 and 38 in
release 1.3) deliver it true. The chains of release 1.3 are listed in the following table, with
release 1.2's lengths beside them. The figures come from the shift check of
the ECO's final netlist (``make scan-shift-revision1``), which shifted
through all 58,014 flops of the 40 chains with no miss. Release 1.2's
lengths are those of the shift check's chain trace of the cluster of commit
28d2944, which release 1.2 keeps.

=========  ======  =============  =============  ============================  ========
Chains     Clock   Flops, 1.3     Flops, 1.2     Route                         scan_out
=========  ======  =============  =============  ============================  ========
0 to 31    clk     1,441 each     1,441 each     Chain i of tile t is 4t + i   Inverted
32, 33     clk     1,950, 1,952   1,949 each     Top's core domain             True
34         clk     1,948          1,948          Top's core domain             True
35         clk     1,545          1,475          Top's core domain             Inverted
36         clk     1,475          1,475          Top's core domain             Inverted
37         clk     1,477          1,475          Top's core domain             Inverted
38         clk     1,472          1,472          Top's core domain             True
39         pclk    83             83             APB bridge                    Inverted
=========  ======  =============  =============  ============================  ========

The 76 new flops of release 1.3 joined the chains of the start flops
nearest to them, within 2,000 flops a chain. Chains 32 and 33 grew by 1 and
3 flops, so their scan_out now delivers the input true where release 1.2's
inverted it. Chains 35 and 37 grew by an even number and keep theirs.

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

Both levels are signed off in release 1.3: its run (``make signoff`` on a
clean checkout of commit d63915f) ends in SIGNOFF PASS at the tile (27
checks passed) and at the cluster of register map revision 1 (30 passed,
the frozen check among them), and ``signoff run --release`` gives SIGNOFF
PASS at both. The tile's layout and GDS are those of release 1.1 byte for
byte. The cluster's layout is release 1.2's final layout with the ECO of
section 3: 687 cells added (the patch's registers and gates with the
repair, clock and scan buffers of the stage), 145 removed, 0 resized, 0 moved, and 902 nets routed (687
new, 215 start nets whose pins changed), every other wire as release 1.2
drew it. The sign-off gives setup slack +4.3 ps at SS, hold slack +3.5 ps
at FF, power 453.4 mW at TT and a drop of 1.491% (VDD) and 1.690% (VSS).
Release 1.2's layout stays buildable: ``make cluster`` builds it first and
checks its final DEF and GDS against release 1.2's digests.

The items that stand open are listed in the following table with their
figures.

======================================  ===================================================
Item                                    Figure and cause
======================================  ===================================================
Drop margin on VSS (sign-off)           1.690% against the project's 1.70% (the top's
                                        share is 1.9%), on the sign-off's count with
                                        each operand buffer at its kit view's 8.1 mW
                                        (section 6.2). On the specification's 3 mW it
                                        is 0.975%.
Bump origins off the 12.5 um steps      Not analysed (section 6.1).
Reset arcs of the views                 Not judged by the view check (section 7). The
                                        view's setup on rst_n is 5.6 ps at SS, where the
                                        routed cluster under its own bound gives
                                        444.2 ps.
Clock tree slew, release 1.3            54.9 ps at SS at a new clock gate's CLK pin,
                                        against the project's 60 ps (51.8 ps in release
                                        1.2), on the ECO's final layout.
Hold margin, release 1.3                +3.5 ps at FF at sign-off (release 1.2: +5.0
                                        ps): three new clock gates load the leaf
                                        clknet_leaf_71_clk and delay its other sinks'
                                        clock (specification, section 8.6).
COUNT in four-state simulation          Unknown after a core reset until the first
                                        write of CTRL, and the stall counters with it,
                                        because the APB crossing's request synchronizer
                                        and acknowledge register have no reset. This is
                                        release 1.2's behaviour for COUNT. The four-state
                                        check watches the new registers from that write.
Fill replaced over the die, release     The ECO's edit stage cleared 127,964 fill
1.3                                     cells around the new cells' first places, and
                                        the fill stage filled every free site again:
                                        139,242 of release 1.2's fill cells became
                                        136,820 of the ECO's. Fill holds no wire, and
                                        every start cell and wire is kept (frozen
                                        check), but the ECO should take out fill only
                                        where its cells go (section 3).
Stall at the fill port's opening        Where the reset synchronizers resolve an edge
                                        apart, a fill stall at the edge at which the
                                        port opens may be left out of FILL_STALLS
                                        (*Norham-GEMM cluster interface*, section 5.2).
======================================  ===================================================
