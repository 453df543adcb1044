.. ============================================================================
.. 2026-12-24-cluster-routing.rst  Closing the cluster's detailed route
.. ============================================================================

====================================
Closing the cluster's detailed route
====================================

1 Starting point
================

The first routed cluster (flow at b05ffbf, top RTL at 482e124) ended its
detailed route with 1,289 violations after four rounds, which the router
reported as not closing, and 33 wiring faults. Extraction then refused the
layout (514 faults, most of them shorts), so no parasitics, no GDS and no
sign-off could follow. Global routing had ended with 3 tracks over. The
router named the places it could not clear:

.. code-block:: text

   [WARNING DRT-9910] 1289 violations are left after 4 rounds; this call
   does not close the route.
   23 at ( 336.47 50.40 ) - ( 336.88 51.60 ): more nets than tracks
   22 at ( 341.31 11.52 ) - ( 342.04 12.97 ): more nets than tracks

A count of the violations in 20 um squares put two thirds of them in the
south band between x = 320 and 360 um, the logic channel of the B pair under
tile 4, which also took the A lane's spill from the middle. The rest sat at
the pin edges of the operand buffer macros and of stores 2 and 5, past
which the result wires of the outer stores run to the middle.

2 Runs and trials
=================

Each run below took the flow from the floorplan, or a trial from a saved
stage of the run before it, on 8 threads. The counts are the router's
violations at the end of detailed routing and, from the third run on, after
the layout tool's own mending pass (``tools/hooks/finish_route.tcl``).

=====  ========  ============================================  ===========
Run    Commit    Change                                        Violations
=====  ========  ============================================  ===========
1      b05ffbf   first routed cluster                          1,289
B      trial     B pair channels 14 to 21.6 um (same netlist)  700
2      6402358   B channels 21.6 um, A broadcast fix (RTL)     322
C, D   trials    router time limit, off-track wires            322, 322
E      trial     mending pass on run 2                         213
F      trial     lower layers kept free before memory pins     288, 161
G, H   trials    cell padding 1 and 2 sites                    205, 219
3      9a50a6b   F and E in the flow, all RTL timing fixes     315, 183
4      e090b47   unmirrored macros with M5 through pin middle  3,675
5      8632e06   unmirrored macros with M3 through pin middle  281, 176
6      84d1ea1   every operand buffer macro mirrored           260, 126
7      ea8f8b4   18 um past each operand buffer's pins         126, 70
7      89cd938   run 7 with the reroute stage (section 3)      5, 4
8      a30d709   scan_en tree repaired with it free            122, 51
9      c138c5e   operand buffer macros at one pitch            \-
=====  ========  ============================================  ===========

Trials C and D changed nothing: the router stops when its rounds stop
gaining, whatever its time limit. The padding trials moved cells apart
without moving the violations, which stayed at the macro pins. In runs 3
and 5 between half and two thirds of what was left lay within 1.5 um of the pin edge of
an unmirrored operand buffer macro, while the mirrored macros beside them,
with the same pins 10 nm from an M5 track, had almost none. No offset of the
unmirrored edge cleared it, and one (an M5 track through the pins' middle)
made it ten times worse, so every operand buffer macro is now mirrored with
its pins facing east.

Run 8 repaired slew with scan_en free at global route, to mend the 21 pins
of its tree that the first sign-off found over the slew limit. The new
layout left 6 shorts, and every later call of the router on it, in the same
session or a new one, found 47 read register pins walled in by the cells
packed around them and stopped at once with over 3,000 violations. Run 9
stood the 18 operand buffer macros at one pitch to give each one's logic
22.7 um, but hold repair after the tree put 260 ps of hold buffers on
res_ready and left -128 ps of setup. Both were taken back, and the layout of
run 7 is the one signed off. Its scan_en tree stays a listed miss.

3 Reroute of the shorts
=======================

Run 7 still left 5 shorts among its 70 violations, enough for extraction
to refuse the layout. Tearing up every net in a violation, after a new
global route, walled pins in and left 2,175 violations. Tearing up only the
ten nets of the five shorts and letting the router work around them took the
same layout from 71 violations to 3, none of them shorts, with no wiring
fault. That is the reroute stage (``flow/cluster/eco.tcl``) between routing
and extraction. In the flow it left 5 violations and no short, and the final
stage, whose last repair routes again the nets it touches, left 4. The
sign-off DRC deck passed that layout; the sign-off routing check found the 5
violations at the pins of lane 5's second macro.

4 Timing on the way
===================

The slack of the same runs is listed in the following table, in ps at SS
(setup) and FF (hold), from the flow's own reports with estimated wires.
The placed figure is the worst setup slack at placement with ideal clocks.

=====  ========  =================  =================  ========
Run    Placed    Tree, WNS / TNS    Global route       Hold FF
=====  ========  =================  =================  ========
1      -149.6    -137.6 / -27,576   -404.8 / -121,127  -11.5
2      -53.9     -55.2 / -3,783     -34.2 / -591       +7.4
3      -112.0    -9.6 / -10         -23.4 / -2,719     +2.5
5      -42.3     -25.6 / -33        -53.1 / -481       +7.3
6      -56.9     -46.5 / -265       -30.3 / -3,897     +6.9
7      -48.6     -29.9 / -113       -28.2 / -180       +8.8
=====  ========  =================  =================  ========

The worst placed endpoints of the later runs are the tiles' operand and scan
pins, whose paths the ideal clocks time without the tree's balance against
the tiles' own insertion delay of 213 ps. Run 7's placed miss of -48.6 ps is
over the 34 ps of the placement target.
