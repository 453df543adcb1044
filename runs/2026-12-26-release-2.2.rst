.. ============================================================================
.. 2026-12-26-release-2.2.rst  Early pass, memory check derate, new layout
.. ============================================================================

==================================================================
Release 2.2: the early pass, the memories' checks and a new layout
==================================================================

1 Starting point
================

Release 2.1 (commit 9f893a8, documents to 4542a01) carried register map
revision 2 as a metal-only ECO on release 2.0's routed cluster. Three
faults were found in it:

- A buffer half passed early only when its newest written word carried the
  last flag. A finished reduction X followed in its half by one to three
  words of the next reduction Y never left while no further word was
  offered, and under FILL_HOLD the drain never ended.
- The constraints derated the memories with ``-cell_delay`` alone, which
  leaves their setup and hold checks at the Liberty's 50 ps instead of the
  55 ps of *Norham-GEMM cluster specification*, section 10.3.
- The stage health check, the clock report and the flat timing check
  passed any figure once signoff/pending held a row with the key.

The RTL change and the new constraints were laid out together as a new
cluster layout rather than a second ECO, since the derate moves the repair
of every memory input. The revision 2 ECO's make files and scripts stay in
``eco/``, ``flow/revision2/`` and ``tools/revision2_equiv.mk`` and run at
commit 4542a01.

2 RTL and bench
===============

Revision 2 was folded into ``rtl/``, ``model/`` and ``tb/`` from
``eco/revision2.patch`` (commit d7cd90b). In ``cluster_buffer_control.sv``
the early pass took ``tail_last_q``, which every write loaded with its own
last flag. It is now a flag of the fill side's current half, set by a write
with the last flag and cleared when the fill side leaves the half by a full
or an early pass (commit 3a8d232).

The locked design check allows at most 12 bench runs, so the two new cases
were added to existing runs (commit df069af). The depths run ends with X of
depth 1, 4, 40 and 65, each followed by one, two and three words of Y with
fill_valid at 0 afterwards, and the fill_hold run with the same cases under
FILL_HOLD, X's last word and Y's words accepted up to edge E+2 and
fill_valid held at 1. Each X block must start within 28 + min(depth, 64)
edges of the newest accepted word, and KSTEPS must show Y's words issued.
On the old buffer control both runs failed in every case:

::

    BENCH FAIL depths at 10853.140 ns, clk edge 15961: X of 1, then 1 word of Y:
      no result word by edge 15961, 29 edges after edge 15932
    BENCH FAIL fill_hold at 16812.660 ns, clk edge 24725: X of 1, then 1 word of Y
      under FILL_HOLD: no result word by edge 24725, 29 edges after edge 24696

With the repair every run passes in the simulator and in the sign-off's
bench check. The measured start of X's block, in edges after the newest
accepted word, is listed in the following table against the bound.

=====  ========  =====
Depth  Measured  Bound
=====  ========  =====
1      29        29
4      32        32
40     68        68
65     72 to 89  92
=====  ========  =====

3 Constraints
=============

``constraints/gemm_cluster.sdc`` adds ``set_timing_derate -late 1.10
-cell_check`` and ``-early 1.10 -cell_check`` on the memory cells. The
layout's timer then reads 55.00 ps of library hold at a store's address
input, where it read 50.00 ps:

::

    g_tile[1].u_store.u_ram.u_macro/addr_in[1] (fakeram7_64x256)
      55.00  346.21   library hold time
      16.47   slack (MET)

4 Layout runs
=============

The tile is release 2.0's byte for byte (its digests in
``eco/release-2.0.sha256`` match). Each cluster run is ``make cluster`` at 8
threads. Flow figures are the final stage's, setup at SS and hold at FF;
sign-off figures come from ``signoff run --only slack,electrical``. The
runs are listed in the following table, in ps.

===  ====================================================  ==============  ===============
Run  Change                                                Flow setup /    Sign-off setup
                                                           hold            / hold
===  ====================================================  ==============  ===============
1    Revision 2 and the repair in the RTL, the new derate  +4.9 / +12.1    +6.6 / +11.7
2    Last repair pads only ends that miss hold             +5.6 / +7.2     Not run
3    Hold cells on input buffers sized back to BUFx2       +13.1 / +7.2    +15.4 / +6.4
4    List of DRC places emptied                            +13.1 / +7.2    +16.7 / +6.4
===  ====================================================  ==============  ===============

Run 1 placed at +1.5 ps (the stage health check reads +42.2 ps), where
release 2.0 placed at -3.4 ps. Its worst sign-off path was an input path:

::

    scan_in[33] (in)                       0.8838
    hold56289/Y (BUFx2_ASAP7_75t_R)        0.9121
    input22754/Y (HB2xp67_ASAP7_75t_R)     0.9636
    hold40544/Y (HB3xp67_ASAP7_75t_R)      1.0409
    hold40545/Y (HB2xp67_ASAP7_75t_R)      1.0983
    g_lane[3].u_fill.u_port.q[34]$_DFF_P_/SI
    0.0066   slack (MET)

The route stage ended at +4.2 ps of hold in the flow, under the 7 ps at
which the last repair repairs hold again. That repair found 6 ends under 7
ps and inserted 1,584 hold buffers, since by default it also pads ends
that meet hold narrowly; hold56289 above is one of them, on a path that
the trim of input hold buffers had just shortened. Run 2 passes
``-hold_missed_only`` and a setup margin of 18 ps to that repair, which
then inserted 6 buffers. Its worst path was scan_in[32] into
g_lane[1].u_fill.u_port.q[16] at +5.6 ps, through an input buffer that hold
repair had sized to HB2xp67 (53 ps at SS) and two HB3xp67 hold buffers,
with over 30 ps of hold: the trim removes only buffers named as hold
buffers, and the HB3 buffers each took more hold than the path had. Run 3
sizes such a buffer back to BUFx2 where the hold slack covers the change at
FF with 9 ps to spare (three cells), and the last repair's setup repair
then reached its margin. Run 4 empties the list of DRC places, whose one
place was release 2.0's, as the list's own rule asks for a changed layout;
the sign-off's routing and DRC checks pass without it, and it is the
released layout.

The flat timing check of run 3 read +5.6 ps of setup at SS into tile 0's
scan input (g_tile[0].u_tile/u_south.input_a[59]) and +7.2 ps of hold at
FF, against the project's 5 ps (release 2.1: +7.2 and +8.1 ps), and that
of run 4 +5.5 ps and +7.2 ps. The
cluster's layout figures are 64.16% utilization, 11.664 um empty channels
and 6.45% SLVT; all 40 spare groups are free, with the worst register
31.29 um from its nearest group.

5 Checks held to their figures
==============================

``checks/stage_health.tcl``, ``flow/common/clock_report.tcl`` and
``checks/flat_timing/flat_timing.py`` now read the figure of a listed row
(the number and unit after the key) and fail where the measured figure is
worse at the row's precision, or where a row of their keys has no figure.
The fault runs ``health-figure-fault`` and ``clock-slew-fault`` (in CI)
hold the tile's placed stage at 120 ps of setup uncertainty against a row
of -3.4 ps, and its tree at a 10 ps slew limit against a row of 20.0 ps:

::

    MISS  slack/setup  worst setup slack -72.4 ps, -3.4 ps listed in tests/faults/pending_worse
    MISS  clock slew 53.7 ps at clkbuf_2_1__f_clk/A, 5762 of 5774 tree pins over 10 ps,
          worse than the 20.0 ps listed in tests/faults/pending_worse

The new layout places at a positive slack, so the row
gemm_cluster.place.setup was removed. The reroute stage still leaves one
router violation (an M6 spacing between VSS and tile 7's edge), which stays
listed with its count of 1.

6 Sign-off and the clean run
============================

The first clean-checkout ``make -j 6 signoff THREADS=8``, of commit
4878b65, built layouts equal to the working build's byte for byte (cluster
final DEF 16ac25db..., GDS b16c895a...; tile final DEF e73c6409...) and
ended in SIGNOFF PASS at the tile. The cluster failed the record check
alone:

::

    FAIL  record       23 of 24 items passed
            fail excepted_endpoints: 1160, recorded as 1156 (within 0.02)

The recorded rows were release 2.0's. The registers of revision 2 add four
endpoints under the crossing exceptions, as release 2.1's own record shows
(1,160). A whole run with ``--record`` on the working build then ended in
SIGNOFF PASS with 30 checks passed and renewed the rows (commit 784faff).
An earlier whole run on that build had failed the levels check only,
because the tile's own sign-off had not yet run in it, and its power
(236.8 mW) lacked the tiles; its rows were not kept.

The clean-checkout ``make -j 6 signoff THREADS=8`` of commit 784faff
ended with exit 0 after 5,046 s: SIGNOFF PASS at the tile (27 passed) and
at the cluster (30 passed, the record among them), and every own check
passed. Its final DEFs equal the working build's, on which ``signoff run
--release`` passed at the tile (28 checks) and at the cluster (31), each
into a folder of its own. The bump-origin sweep on the sign-off's memory
count read at most 1.885% (VDD, origin 50.0, 37.5) and 1.845% (VSS, origin
0.0, 37.5) at the top and 2.084% at tile 7's placement (VSS), 0 of 32
origins over. CI's ``.ci/run`` passed on a fresh clone of 784faff with an
empty home in 781 s, beside the clean run. The main figures are listed in
the following table.

==========================  ================  ================
Figure                      Release 2.1       Release 2.2
==========================  ================  ================
Setup at SS, sign-off       +19.8 ps          +16.7 ps
Hold at FF, sign-off        +12.8 ps          +6.4 ps
Flat setup / hold           +7.2 / +8.1 ps    +5.5 / +7.2 ps
Memory inputs setup / hold  not read          +62.7 / +13.0 ps
Drop VDD / VSS, sign-off    1.472 / 1.547%    1.457 / 1.522%
Worst tile placement        1.335%            1.336%
Sweep, worst placement      2.142%            2.084%
Power, TT                   420.2 mW          419.1 mW
Port skew                   10.7 ps           20.1 ps
Utilization                 64.20%            64.16%
Spare groups free           33 of 40          40 of 40
==========================  ================  ================

Hold at FF fell from +12.8 to +6.4 ps. The last repair now pads only the
ends that miss 7 ps, up to 7 ps, and the trim of input hold buffers leaves
9 ps in the flow's timer; sign-off reads the worst fill port input 0.7 ps
under the flow's +7.1 ps. Run 1, with the default padding, had +11.7 ps of
hold but +6.6 ps of setup. The clock's mean
arrival at SS rose from 451.0 to 502.4 ps with the new tree, and the port
skew with it, within the 34 ps limit.

7 Not run or failed
===================

- The first clean run failed the record check, as section 6 says.
- The flat check's setup into tile 0's scan input has 0.5 ps more than the
  project's 5 ps (+5.5 ps).
- The pins were placed anew (integration notes, section 2.5); the flow
  keeps no table of release 2.1's pin positions.
- The sweep on the specification's memory count (3 and 5 mW) was not run
  on release 2.2.
