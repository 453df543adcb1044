.. ============================================================================
.. 2026-12-24-cluster-placement.rst  Closing the cluster's placed slack
.. ============================================================================

===================================
Closing the cluster's placed slack
===================================

1 Starting point
================

The cluster of run 7 (commit 92a7d53) was placed with a worst setup slack
of -48.6 ps at SS, against the target of -34 ps (5% of the 680 ps period),
and reached the clock tree at -29.9 ps. Its whole sign-off passed setup at
+10.0 ps. Three attempts recorded with run 7 had not closed the placed
target: RTL fixes of each failing group, barring hold buffers from
placement repair, and a latency model for the tile pins.

2 Causes
========

The placed paths were read stage by stage in trials from the saved
databases of the placement script, before and after each step.

Control regions
   The floorplan puts the sequencer and the west control logic in regions
   (groups with a region each) to steer the global placement. They stayed
   in force through timing repair and legalization. Repair buffers joined
   their driver's group, and legalization then dragged them into its
   region: one rebuffer moved 328 um. Gates that were no members were
   pushed out of the regions, one of them 40 um. Repair's estimate of
   +39 ps became -137 ps once the cells were legalized.

scan_en during repair
   scan_en stayed free through placement, so that its net got a buffer
   tree. Timing repair then took the scan_en to SE paths, timed at 680 ps
   but used only in shift at 10 ns, as its worst ends (-249 ps), and
   stopped there, with the functional ends unrepaired.

3 Fixes
=======

``flow/cluster/place.tcl`` drops the regions and their groups after the
timing-driven global placement, and holds scan_en at 0 for timing repair.
Electrical repair still runs with scan_en free, so its tree is kept.

The new placement changed the route (section 4), which needed four more
changes before the layout reached GDS:

* an M5 obstruction over the pin edge of each memory, 72 nm outside to
  120 nm inside (``flow/cluster/route.tcl``): the pins are 24 nm squares
  in line with a supply strip of the macro 24 nm inside them, and a V4
  via on a pin took its M4 enclosure onto the strip (three shorts with
  VDD at lane 4's first operand buffer);
* HB4xp67 barred from hold repair after the tree, at global route and in
  the last repair: every one of its 27 cells in the first route left a
  same-net M1 corner-spacing fault at its input pin;
* every reroute after the first detailed route, in the reroute stage
  (``flow/cluster/eco.tcl``) and in the last repair
  (``flow/cluster/final.tcl``), routes from M2 up and reaches pins on M1
  only where it must. Allowed M1 as well, the router came back from each
  reroute of more than a handful of nets with thousands of M1 spacing
  violations between cells' pins and the rails (3,044 after a round on
  five torn-up nets, 2,413 after 233 nets);
* in the reroute stage, the cells of a torn-up net that the router leaves
  without a wire get a site of padding and are legalized, and the nets of
  every moved cell are routed again; rounds are ranked by shorts and opens
  first;
* in the last repair, the last HB1 hold buffer of each input path within
  12 ps of missing setup is removed where the path's hold has 30 ps to
  spare; the scan_en tree gets an electrical repair of its own with
  scan_en free and every other cell and net held (under case analysis its
  nets carry a constant and have no slew, so repair had passed them by);
  hold is repaired only where it fails; unchanged cells are locked during
  legalization; and the nets of any violation left after the mending are
  routed once more.

4 Runs
======

Every run below starts from the floorplan of the committed flow or from a
saved stage of the run before it, on 4 threads. Slack is at SS, in ps;
violations are the router's count after its own mending.

=========  ==========================================  ======  ======  ===========
Stage      Change                                      WNS     TNS     Violations
=========  ==========================================  ======  ======  ===========
place      run 7 (commit 92a7d53)                      -48.6   \-      \-
place      regions dropped, scan_en held for repair    +48.9   0       \-
cts        same                                        +6.2    0       \-
route      same, first route                           -0.8    -0.8    40, 4 shorts
route      pin-edge keep-out only                      \-      \-      22, no short
route      keep-out and HB4xp67 barred                 -0.8    -1.6    1 short
eco        rounds routing on M1, crowded pins padded   \-      \-      0 (two rounds)
final      last repair, margin 2 ps, routing on M1     +2.5    0       7 (0 after
                                                                       one more
                                                                       round)
final      hold buffers trimmed on input paths         +3.1    0       0
final      scan_en tree repaired, routing on M1        \-      \-      2 shorts
final      the same, rerouting from M2 up              +3.1    0       0
eco        rounds from M2 up (run 10)                  \-      \-      0 (one round)
final      run 10                                      +3.1    0       0
=========  ==========================================  ======  ======  ===========

The route stage's WNS is at global route; the final stage's is on
extracted wires after the last repair. Hold at FF was +4.2 ps at the end
of run 10.

Two trials were taken back. A setup margin of 12 ps for the whole last
repair resized 250 cells, and the router, mending the 547 nets around
them, left 1,205 violations, most of them M1 spacing, and a further round
on the nets in them left more. Repairing only the cells of the input
paths with that margin touched 222 nets and left 1,310. The incremental router on this design recovers from a few dozen
changed nets, not from hundreds.

The sign-off command's slack check on the layout before the hold buffer
trim read -4.3 ps at SS on 13 input port paths (scan_in[34] and fill_data
to the lane 6 and 7 fill registers), which the flow had at +2 to +4 ps.
Each path held four or five hold buffers and 50 ps of hold to spare. On
the final layout it passes at +5.9 ps setup and +3.8 ps hold.

5 Results
=========

Placed WNS at SS is +48.9 ps with TNS 0 (stage health check at placement),
which closes the placed slack target.

The whole sign-off run of the cluster at commit 500ee04 (after the tile's
own whole run on the same tile layout, which passed) ends in SIGNOFF OPEN with
27 checks passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 2.7374 % (at most 1.9), 19.2 mV at
         g_lane[8].u_buffer.g_macro[1].u_ram.u_macro (549.358, 29.52)
   figures: ... power_mw=537.82 period_ns=0.68 setup_slack_ns=0.00645
            hold_slack_ns=0.003809 ...
   SIGNOFF OPEN gemm_cluster (not signed off): 27 passed; open: ir

The scan_en slew, port skew and router violation items of run 7 are closed
by this layout. The whole run at commit 90ebe71 had found one DRC fault
(V0.M1.AUX.3 at a NOR2 input pin, 199.99, 186.44 um) that the router's
check passes; commit c4eab75 routes the nets there again, and the run above
passes the deck.

The drop on VSS is counted by the sign-off command with each operand buffer
macro at 11.1 mW and each store at 9.1 mW (its IR script's instance power,
read from the run's files): the kit Liberty's own 8.1 and 4.1 mW plus the
locked ``[power] macro_mw`` of 3 and 5 mW. The requirements count 3 and
5 mW a macro. The project's drop check (``make ir-placements``), which
counts them so with the tiles and the top's cells at their recorded peak,
reads 1.38% on VDD and 1.75% on VSS for the top at peak, under its 1.9%
share, and at most 1.96% for both levels at 1.25 times peak over the eight
tile placements. The run at commit 90ebe71 read 2.46% on VSS because no
tile sign-off record existed then, and the tiles counted with no power.
