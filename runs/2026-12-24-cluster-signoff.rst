.. ============================================================================
.. 2026-12-24-cluster-signoff.rst  First whole sign-off of the cluster
.. ============================================================================

===================================
First whole sign-off of the cluster
===================================

The cluster was built by ``make cluster THREADS=4`` at commit 92a7d53, with
the tile's layout unchanged since 7073188, and the sign-off command was run
whole with ``--record``. The same flow on 8 threads had given a final DEF
identical byte for byte. A run on the same layout before it had failed also
on the configuration (unread inputs, crossings, the power workload's name),
which was then mended.

The run ended in SIGNOFF FAIL with 23 checks passed. Its failing lines:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 21 pins over; worst rebuffer29372/A
                      0.3576 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.036062 ns (at most 0.034)
   FAIL  ir           drop/VSS: 2.4621 % (at most 1.9), 17.2 mV at
                      g_lane[8].u_buffer.g_macro[1].u_ram.u_macro
   FAIL  routing      rules/Lef58CutSpacingTable/V4: 2, rules/Lef58EolKeepOut/M5: 3
   FAIL  levels       gemm_tile: no run of its own has judged this GDS

The levels failure came from the tile's GDS being written again (same
layout, new file) while the tile's own run was reading the old one. The
tile's whole run was repeated on the current GDS (SIGNOFF PASS), and
``--only levels`` then passed. Every other failing item stands in
signoff/pending with its cause.

The main figures are listed in the following table.

=============================  ==================  =========================
Figure                         Value               Limit or target
=============================  ==================  =========================
Setup slack, SS                +10.0 ps            0
Hold slack, FF                 +8.2 ps             0
Clock skew, port skew          54.3 ps, 36.1 ps    \-, 34 ps
Static IR at peak, VSS         2.46%               1.9% (the top's share)
Power, peak workload           321 mW              \- (estimate)
Coverage, lines and branches   100%, 100%          90%
Mutants, all and control       100%, 95%           85%, 70%
Drop at each tile placement    at most 1.92%       3% (own check)
=============================  ==================  =========================

Not checked: the DRC deck ran on 285 of the die's 1,425 windows, as the
command draws them, and 556,791 markers in 17 rules that stock blocks also
break were not judged. The memories are black boxes with their LEF pins.
