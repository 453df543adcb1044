.. ============================================================================
.. 2026-12-25-release-1.3.rst  Register map revision 1 as an ECO, release 1.3
.. ============================================================================

==================================================
Register map revision 1 as an ECO, and release 1.3
==================================================

1 Starting point
================

Release 1.2 (figures of commit 44c66d8) was signed off at both levels.
Register map revision 1 adds FILL_STALLS and RESULT_STALLS and sets
ID.REVISION to 1 (*Norham-GEMM cluster interface*, section 5.2). It was
made as a functional ECO on release 1.2's routed cluster: release 1.2's
RTL and scripts stay, make builds its layout first and checks its final
DEF and GDS byte for byte against release 1.2's (``eco/release-1.2.sha256``),
and the change is a patch applied to a copy. The procedure is in *Norham-GEMM
cluster integration*, section 3. The tile is not changed.

The RTL diff (``eco/revision1.patch``) touches the register file
(``cluster_registers.sv``, decode, read path, ID and two counters), the new
counter module ``cluster_event_counter.sv`` (44 lines), the flags and their
relay in ``gemm_cluster.sv``, and one copy of a port register each in
``cluster_buffer_control.sv`` and ``cluster_result_fifo.sv``. In all 135
lines of RTL are added and 21 removed or changed; the rest of the patch is
the model (108 lines added, a stall model) and the bench (244 lines added:
exact reads of both counters in five runs, and the run ``stall_count``).

2 What failed on the way
========================

The trials of this section were run by hand on the working build, with the
ECO stages as they stood then; their figures are the flow's routed slack at
SS, not the sign-off's.

Flags. A first version took the fill flag from fill_valid after its port
buffer and from a copy of fill_ready_q that shared fill_ready_q's data net.
The path fill_valid to fill_ready_q, the cluster's slowest (+2.3 ps in
release 1.2), then ended at -28.4 ps: the port buffer rebuffer19 drove 3.1
fF for 1.6 fF (+11.4 ps with the next stage) and the hold buffer in front of
fill_ready_q's data pin 2.0 fF for 0.6 fF (+15.3 ps). Tapping the fill_valid
port net itself cost 5 ps (-2.6 ps), and a tap buffer that repair then sized
up cost 17 ps (-14.8 ps). The flags are now formed from copies made of the
registers that the port registers follow (specification, section 4.8), and
that path is back above release 1.2's figure.

Counters. A 32-bit counter in one clock-gated bank, placed in the free sites
around the register file, missed by 15 to 180 ps (its incrementer was 16
gate levels with repeaters between cells that the free sites spread), and
one in two 16-bit halves with a registered carry by 23 ps. Four 8-bit
segments, each registering that it holds all ones, pass with margin.

Placement and repair. Free sites beside the register file are few where no
held M1 or M2 wire lies, and the flops and clock gates have M1 and M2 shapes
of their own. Banks are now moved as a whole into the nearest square with
enough clean sites. Repair with a hold margin as large as the setup margin
(100 ps) stacked five hold buffers on a response bit (-68.3 ps); hold is now
repaired to the flow's 8 ps. A buffer on the response gate's enable net,
which the patch had taken from the base, cost 53 ps on the response path
(-26.2 ps); the patch now copies cones back to registers and ports only.
With a setup margin of 50 ps the response and CLEAR paths routed at -26 ps,
with 100 ps at +2.0 ps, and after the swept cells' sites were filled (below)
at -12.1 ps; with 150 ps at +0.7 ps, the last run.

Sign-off on the working build. The first whole run (commit 2694fbe) failed
on the frozen check (85 names of the table matched no change: added cells
and fill are no change to the items kept), on parasitics (243 nets, since
the new cells' names held brackets unescaped, so the netlist and the
parasitics did not match) and hence on power and drop. The second (commit
6cbc7aa, with ``--record``) passed 28 checks and failed two:

::

    fail slew/func/SS: 2 pins over; worst eco_scan_entry_3/A 0.3712 ns (at most 0.32)
    fail rules/Lef58EolKeepOut/M2: 3 ...: _04206_ and net21233 at 69.435 32.436 um

The first was a scan group's entry buffer placed at the group, 40 um from
the start flop whose net fed it; it now stands beside the start flop. The
second was a new flop placed on the sites of a swept cell, under the end of
a held M2 wire: the swept cells' sites had no fill, so the check of held
wires over fill did not cover them. They are now filled when the cells are
swept. The router of the scratch session, in which held wires are special
wiring, and the layout tool's own check both passed that fault; OpenROAD's
check, which the sign-off runs, finds it, so the route stage now checks its
routes in OpenROAD and routes again around a fault (three rounds at most;
in the release build the first check found no fault on the routed nets).

3 Release run
=============

``make -j 8 signoff`` ran on a fresh clone of commit d63915f with an empty
build folder, on a new machine, in 88 min, and ended without error. It
built release 1.2's cluster first, and its final DEF and GDS passed the
digest check against release 1.2 (``eco/release-1.2.sha256``: a9af4ef9...
and 6b75a396...); the tile's GDS is release 1.1's and 1.2's byte for byte
(466c9dd2...). The ECO's final DEF (8cede09b...) equals that of the
working build on which the picture and the trials of section 2 ended.

============================  ==================  ==================================
Figure                        Tile                Cluster, revision 1
============================  ==================  ==================================
Whole run                     SIGNOFF PASS (27    SIGNOFF PASS (30 passed, frozen
                              passed)             among them)
Release run                   SIGNOFF PASS (27    SIGNOFF PASS (30 passed)
                              passed)
Setup, SS                     +25.3 ps            +4.3 ps (release 1.2: +4.9)
Hold, FF                      +7.8 ps             +3.5 ps (release 1.2: +5.0)
Port skew                     3.2 ps              15.4 ps (16.0)
Power at TT, peak workload    27.32 mW            453.38 mW (453.28)
Static drop, VDD / VSS        0.464% / 0.442%     1.491% / 1.690% (the same)
Frozen check                  not applicable      23 of 23 items, 0 changes
                                                  outside the table's names
DRC deck, router              pass, 0             pass, 0
Die, um2                      6,802.4             135,037.6
Utilization                   68.6%               62.95% (62.9%)
SLVT share of cells           10.8%               9.25% (9.2%)
============================  ==================  ==================================

The cluster's worst setup path at SS is scan_in[33] to
g_lane[3].u_fill.u_port.q[38]'s scan input, a path that the ECO did not
touch (the flow's timing: +2.3 ps in release 1.2, +2.0 ps in 1.3). The
worst hold path at FF is the scan link from u_registers.u_scratch.q[28]
to g_lane[1].u_buffer.write_address_q[0]: three of the RESULT_STALLS
banks' clock gates hang on that flop's leaf net clknet_leaf_71_clk, so its
clock arrives 13.8 ps later at FF with a slower edge (library hold time
6.6 to 10.9 ps), and the link went from +19.4 to +3.8 ps (a timing run of
OpenROAD by hand on both final layouts with their SPEF, not a committed
script; the flow's own report gives +3.8 ps). On the new logic's paths
the worst setup slack is the flow's +0.7 ps at SS (res_ready to
out_valid_copy_q, the result flag's copy, through three hold buffers that
repair added), and at TT it is the sign-off's worst setup path (+105.2
ps); every path of the new logic has +9.0 ps or more of hold at FF in the
flow's timing.

What the frozen check kept, counted by comparing the start's and the
ECO's final DEF: 687 cells added (the patch's registers and gates, 179
rebuffers, 31 slew buffers, 8 clock buffers, 7 hold buffers, 4 scan
entry buffers, the port and scan enable taps, and 4 remapped and 1 length
buffer), 145 removed (the swept gates of the old read path), 0 resized,
0 moved; 687 nets added (all under the prefix ``eco_``), 145 removed, 215 start
nets routed again; 139,242 fill cells removed and 136,820 put back. The
check's own notes::

    PASS  frozen       23 of 23 items passed, 486 s
        note: placement: frozen.except allows 145 changes
        note: layer/M1: frozen.except allows 1047 changes
        note: layer/M2: frozen.except allows 1047 changes
        note: layer/M3: frozen.except allows 958 changes
        note: layer/M4: frozen.except allows 608 changes
        note: layer/M5: frozen.except allows 271 changes
        note: layer/M6: frozen.except allows 139 changes
        note: layer/M7: frozen.except allows 23 changes

M8, M9, V7 and V8 had no change, so the top-metal grid is release 1.2's;
VDD and VSS are not in the table.

Excerpt of the cluster's whole report (check lines, in the order they
ended; the lock line, not applicable in the clone, is left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 132 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  bench        13 of 13 items passed, 230 s
    PASS  placement    4 of 4 items passed, 298 s
    PASS  crossings    7 of 7 items passed, 374 s
    PASS  rtl          6 of 6 items passed, 450 s
    PASS  frozen       23 of 23 items passed, 486 s
    PASS  gatesim      18 of 18 items passed, 652 s
    PASS  parasitics   3 of 3 items passed, 726 s
    PASS  electrical   13 of 13 items passed, 728 s
    PASS  slack        36 of 36 items passed, 734 s
    PASS  corners      11 of 11 items passed, 737 s
    PASS  grid         7 of 7 items passed, 814 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 886 s
    PASS  lvs          7 of 7 items passed, 1101 s
    PASS  exceptions   3 of 3 items passed, 1658 s
    PASS  clocks       16 of 16 items passed, 1659 s
    PASS  constrained  19 of 19 items passed, 1659 s
    PASS  sdc          21 of 21 items passed, 1663 s
    PASS  macros       15 of 15 items passed, 1680 s
    PASS  ir           2 of 2 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 2088 s
    PASS  routing      5 of 5 items passed, 2399 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS gemm_cluster-revision1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every project check of the run passed: the ECO's equivalence on the
routed netlist (``revision1_final: exit 0 after 26 s``, EQUIVALENT with
scan_en at 0), scan shift (tile 5,764 of 5,764 flops; cluster release 1.2
57,938 of 57,938 and revision 1 58,014 of 58,014), the four-state reset at
both levels and on revision 1 (``ECO registers: 0 of 653 edges after
release with unknown bits``), layout figures (utilization 62.95%, SLVT
9.25%, channels empty), flat timing in both modes (func setup +0.7 ps at
SS, hold +3.8 ps at FF), the drop per placement on the specification's
count (top 0.927% and 0.975%, worst placement 1.686%, tile 1 VDD), the
sign-off drop against the project's 1.70% (``IR MARGIN PASS``), the feed
table against the layout (``SOURCES PASS``), the view check on release
1.3's views (64 of 64 figures) and the sweep of all 32 bump origins on the
sign-off's count (worst top 2.089% VSS at (12.5, 37.5), worst placement
2.584%, tile 7 VSS; 0 of 32 origins with a miss).

``make handoff view-check`` then ran on the same build and ended without
error; its cluster LEF is byte for byte the LEF that the same targets
write from release 1.2's final layout (``HANDOFF_CLUSTER`` set to it),
since the ECO changed no pin and no shape that the abstract keeps.

On the same build, the cluster's sign-off ran once more in full with
``--record``, which wrote the record rows of gemm_cluster-revision1 from
this layout (they came from an earlier working build; the record check had
passed against them within its 2% bounds). Then ``signoff run --release``
ran at both levels, each with its own output folder, after the record was
renewed::

    SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gemm_cluster-revision1: 30 passed; not applicable: lock, antenna, rebuilt, faults

A first release run of the cluster was killed by the machine's memory
limit while a partial run of release 1.2's cluster and the bump sweep on
the specification's count ran beside it; the sweep was dropped and the
release run was made again alone. The same command with both
``--release`` and ``--record`` is refused by the sign-off command.

4 The DRC deck's stock rules
============================

The review of release 1.2 asked which of the deck's 17 stock rules rose
from release 1.1 (524,839 markers) to release 1.2 (547,850). The figure of
524,839 belongs to a trial of the grid stage at commit dbe11d6, which
removed all 718 M7 to M8 vias at held M7 strap ends, not to release 1.1:
the sign-off's DRC on release 1.1's GDS (streamed from release 1.2's
``repair.def``, byte for byte release 1.1's final layout) gives 548,828,
the figure of release 1.1's own release run. All three runs drew the same
280 windows. The counts by rule are listed in the following table.

=============  ===========  =======  ===========  =========================
Rule           Release 1.1  dbe11d6  Release 1.2  On grid-stage shapes
=============  ===========  =======  ===========  =========================
V7.M8.AUX.2    302,787      278,798  301,809      yes, every marker
16 others      246,041      246,041  246,041      no, the same markers
Total          548,828      524,839  547,850
=============  ===========  =======  ===========  =========================

No rule rose from release 1.1 to 1.2; V7.M8.AUX.2 fell by 978. Against the
trial it rose by 23,011, all on 351 of the 710 vias that the grid stage
made again with fewer rows. Each marker of V7.M8.AUX.2 is one V7 cut, and
every marker in release 1.2 lies in an M7 to M8 via that the grid stage
drew. The kit's stock grid ends below M7, so it cannot be compared there; a
stock design (the flow's gcd) built with straps up to M9 from a stock grid
script of the flow breaks the rule on all of its 4,116 V7 cuts, with the
same via rule, cut size and pitch, so the grid stage breaks it the same way
and nothing stays open. Over the whole die, not sampled, V7 cuts went from
1,933,330 to 2,021,019 (+4.5%), so an unsampled run would likely show the
rule rising; that run was not made.

Release 1.3's whole run gives 548,083 stock markers, 233 more than release
1.2's 547,850. To compare the two layouts rule by rule, release 1.2's
cluster was run again with ``--only drc,slack`` on the same build (seed and
windows as drawn by default; the same 280 window numbers). The windows'
extents differ in 221 of them, since a window takes its cells whole and the
ECO's edit stage replaced the fill of most of the die (section 5), so the
counts by rule differ on the windows' edges in both directions (V7.M8.AUX.2
-384, V5.M6.AUX.2 +226, V2.M3.AUX.2 +140, M1.S.2 +136, M4.S.5 +128,
LIG.S.4-5 +76, V4.M5.AUX.2 -76, V6.M7.AUX.2 -68, seven others +3 to +23).
Within the area that each window covers in both runs, no rule changed but
V5.M6.AUX.2, by +5 (six markers added, one gone), all in windows that hold
ECO cells: each is one V5 cut of a route of the ECO, at the result flag's
relay (120.2, 52.8) and near x 128 to 220 um along the south band, and the
one gone is a rerouted start net's at (320.4, 33.3). Release 1.2's routes
break that rule 32,525 times in its windows, and the deck's note counts it
among the rules that stock blocks break too; nothing new stays open. The
comparison was made by hand (a script outside the repository that assigns
each marker to the windows' shared extents).

5 Not checked
=============

- The sign-off's DRC deck drew 280 of the die's 1,400 windows. 664 of the
  ECO's 687 cells lie in 33 of them (``eco/drc_windows.py`` on the release
  run's DRC folder); the rest of the ECO and of the die were not checked
  by the deck. The router's check and OpenROAD's check cover every routed
  net of the ECO.
- The edit stage's first pass clears fill in windows around the new cells'
  places before legalization (127,964 fill cells in the release build),
  and the fill stage fills every free site again: 139,242 of release 1.2's
  fill cells were replaced by 136,820 of the ECO's, over most of the die,
  where the ECO should take out fill only where its cells go. Fill holds no
  wire of the layout, and the frozen check, which keeps every start cell
  and wire, passes; the cells' places and M1 to M9 are release 1.2's. The
  fill is not changed back in this release; the next ECO should clear fill
  only at the new cells' legal places.
- The same bump sweep with the memories at 3 and 5 mW
  (``IR_SWEEP_COUNT=specification``) was not run on release 1.3's layout.
- The counters' fourth segment and their wrap at 2^32 are reached by no
  bench run; the longest run counts 300,000 stalls.
- The bench's control test fails four-state in the simulator on unknown
  read data after reset (KSTEPS, ISSUE_CYCLES, SCRATCH: the APB crossing's
  request synchronizer has no reset, release 1.2's behaviour); the
  sign-off bench, two-state, passes it. The simulator wrapper had exited 0
  on that failure; since commit 9f5aace it exits 1.
- Mutant 90 (tile 0's reset copy stuck at 1) survives the sign-off's mutant
  check, as in release 1.2; the four-state reset check catches it.
- The hold and setup paths quoted in section 3 for release 1.2's layout
  beside release 1.3's were timed by hand in OpenROAD, outside make.
