.. ============================================================================
.. 2026-12-24-tile-signoff.rst  First whole sign-off of the tile
.. ============================================================================

===================================
First whole sign-off of the tile
===================================

The tile was taken from RTL (tile RTL at commit c94201c, flow at 7073188) to
GDS by ``make tile`` in about two minutes, and the sign-off command was then
run whole with ``--record``. It ended in SIGNOFF PASS. The run before it, on
the same layout, failed only the record check, because runs/signoff.csv had
no row for the tile yet.

The main figures of the passing run are listed in the following table.

=============================  ==================  =========================
Figure                         Value               Limit or target
=============================  ==================  =========================
Setup slack, func, SS          +31.8 ps            0
Hold slack, func, FF           +8.2 ps             0
Setup slack, shift, SS         +9.35 ns            0
Clock insertion, SS / FF       212 / 126 ps        (budget for the cluster)
Clock skew, SS                 13 ps               \-
Die                            59.616 x 117.18 um  about twice as tall
Utilization (routed)           66.5%               68%
Placed cells, SLVT share       30,547, 11.3%       28%
Router violations, DRC         0, 0                0
Power, tile workload           27.2 mW             \-
Static IR drop at that power   0.465%              0.5% (the tile's share)
Tile latency                   8 cycles            10
Coverage, lines and branches   100%, 100%          90%
Mutants caught, all / control  96.7%, 95%          85%, 70%
=============================  ==================  =========================

Some lines of the sign-off log follow.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 125 s
   PASS  clocks       10 of 10 items passed, 594 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  ir           2 of 2 items passed, 846 s
   SIGNOFF PASS gemm_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Two mutants survived inside the allowance (a stuck reset term in the lane
valid logic and a stuck lane output enable); better tests for them are
listed as open. The DRC ran on 36 of the die's 72 windows, as the command
does for a die of this size, and ASAP7 has no antenna rules or LVS deck
beyond the metal trace, so those parts of the layout were not checked.
The IR figure is at peak-workload power; at 1.25 times that power the tile's
own drop is 0.58%, which belongs inside the 3% shared with the cluster.
