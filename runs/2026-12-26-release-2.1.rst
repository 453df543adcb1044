.. ============================================================================
.. 2026-12-26-release-2.1.rst  Register map revision 2 as a metal-only ECO
.. ============================================================================

====================================================
Release 2.1: register map revision 2 in spare cells
====================================================

1 Starting point
================

Release 2.0 (commit cbcfe79) carries 40 spare groups in the cluster's
bands. Register map revision 2 adds CTRL.FILL_HOLD, which closes the fill
port without a core reset, and sets ID.REVISION to 2. It was made as a
metal-only ECO on release 2.0's final cluster, by the procedure of
*Norham-GEMM cluster integration*, section 3.2, which section 3.4 there
corrects where it proved wrong. The start is release 2.0's final layout,
checked against its digests (cluster final DEF e519b465..., GDS 3f30c129...,
and the tile's DEF, GDS, abstract and views). The DEF digest 2d25597e...
belongs to the cluster layout before release 2.0's DRC place, not to its
final layout.

2 RTL, model and bench
======================

The change is ``eco/revision2.patch`` against release 2.0's ``rtl/``,
``model/`` and ``tb/``: 3 RTL files (cluster_registers.sv,
cluster_buffer_control.sv, gemm_cluster.sv), the model and the cluster
bench. The register file gains fill_hold_q, with a synchronous reset. The
buffer control gains open_q and valid_q, and ready_reset_q takes the open
flag. fill_ready_copy and its wires are gone, since the stall flag reads
fill_ready_q itself.

The bench's new fill_hold test found a fault in the first RTL: a word in
the port register when the hold cleared fill_ready_q was written at every
edge while the stage advanced (one word at buffer addresses 95, 96, 97 and
on in a trace), and a refused offer held back the early pass, so a drain
under the hold never ended (design review C7). The port register now
empties in that case, and the early pass takes only offers made while the
port is open.

The new tests and their fault runs, made on scratch copies of the RTL, are
listed below. Each fault was caught.

=======================================================  ================================================
Fault                                                    Caught by
=======================================================  ================================================
Release 2.0's RTL                                        fill_hold: ID read, then fill_ready 1 at a
                                                         closed edge
Ready register gated one edge late or early              fill_hold: fill_ready at the stated edges
Release one edge late                                    fill_hold: fill_ready 0 at the opening edge
Stall flag's ready not gated                             fill_hold: FILL_STALLS against the model
Early pass still held back by a refused offer            fill_hold: drain, 32 result words missing
FILL_HOLD without reset                                  fill_hold: unknown fill_ready (four-state)
No presetn synchronizer in the register file             apb_reset_drop, apb_reset_short
Response registers loaded during the APB reset           apb_reset_short
One-stage presetn synchronizer                           apb_reset_short
=======================================================  ================================================

Tile 0's reset copy stuck at 1 (mutant 90) was tried once more. With the
specification's 16-cycle minimum core reset no port-level test can see it:
the last stray word of tile 0 reaches store 0 by edge 16 after rst_n falls,
and store 0 ignores writes until edge 20 or later. A scratch bench with an
11- or 12-cycle reset catches it, and one with 13 or 14 does not.

3 Mapping onto spare cells
==========================

No tool computes the patch. The nets of release 2.0's final netlist that
the new logic reads were found by signature: a bit-parallel simulation of
the netlist's gates from random register states, compared with the
functions of the revision 2 RTL (write strobe of CTRL, decodes of ID and
CTRL, the read qualifier, the buffer's reset). The connection table was
then proved against the revision 2 RTL on release 2.0's final netlist
before each layout (about 40 s).

Twelve versions of the table were laid out or proved. Each layout takes
about 4 minutes (edit, route, splice, check, extraction). The main steps
are listed in the following table, with the flow's setup slack at SS.

===========  =========  ==========================================================================
Version      Flow WNS   Cause and change
===========  =========  ==========================================================================
1            -245.8     The read gates sat at the response bits' ends in group 11, 45 um away;
                        weak OAI221 and NOR2 outputs drove the wires (400 ps slews); the early
                        pass's offer went through three buffers from the register file
2            -202.8     Read gates on early OR pairs; the write strobe's inverter (INVxp33)
                        and a NAND3 drove 40 um wires
3            -0.9       Hold logic moved to group 11 with its own inverter, the decode taken
                        from a buffer; open flag registered beside the port
4            -27.4      A tap of the hold-buffered fill_valid for the stall copy (157 ps slew)
5            +12.6      The stall copy taken from fill_valid before the hold buffer, in group 04
7            -156.7     The port register fix first changed fill_ready_d, on the fill port's
                        critical path
8            +6.5       fill_ready_d keeps release 2.0's function; the sign-off's equiv and rtl
                        then failed on three registers (ready_reset_q left unread)
10           -74.6      ready_reset_q as the open flag took the 190 um wire in one cycle
12           +11.0      The open flag in a spare flop beside the port, ready_reset_q behind it
                        for the early pass; fill_ready_q gated by the flag directly
===========  =========  ==========================================================================

Version 12 is release 2.1. Its sign-off's equiv, rtl and frozen checks
passed in a partial run before the whole run with ``--record``.

4 Sign-off figures
==================

The whole sign-off run with ``--record`` on version 12 (``signoff run
signoff/gemm_cluster-revision2.toml --record``, working build at commit
49a6e76) ended in SIGNOFF PASS with 30 checks passed, and wrote the record
rows that the clean run's record check compares with. Its figures are
listed in the following table beside release 2.0's (clean run of commit
cbcfe79). The clean-checkout ``make signoff`` of commit 8b66b88 stopped at the
cluster's sign-off (size, equiv and gatesim found no files.synth, since
make cluster did not synthesize the changed RTL; the record check then
missed synth_cells). Commit 9f893a8 adds the synthesis to make cluster,
and the run was resumed in the same clone: every layout stage was up to
date by its content keys, the ECO's final DEF (d092c44c...) equals the
record run's byte for byte, and the sign-off ended in SIGNOFF PASS at the
tile (27 passed) and at the cluster (30 passed, the record check among
them), with the figures of the table.

==========================================  ========================  ========================
Figure                                      Release 2.1               Release 2.0
==========================================  ========================  ========================
Setup, func, SS                             +19.8 ps                  +19.8 ps
Setup, shift, SS                            +40.0 ps                  -
Hold, FF                                    +12.8 ps                  +12.8 ps
Flat timing, setup SS / hold FF             +7.2 / +8.1 ps            +8.2 / +8.1 ps
Power, peak workload, TT                    420.2 mW                  420.19 mW
Drop at peak, VDD / VSS                     1.472 / 1.547%            1.472 / 1.547%
Port skew                                   10.7 ps                   10.7 ps
Clock, SS: sinks, mean                      11,935, 451.1 ps          11,935, 451.0 ps
Frozen: cells added, removed, resized,      0, 0, 0, 0; 50            -
moved; nets rerouted
equiv and rtl, registers                    11,965 of 11,965          -
Coverage, lines and branches                100% (436), 100% (187)    100%, 100%
Mutants, all and control                    30 of 30, 19 of 20        30 of 30, 19 of 20
==========================================  ========================  ========================

The new paths were read from the per-endpoint slack table of the same
run's timing at SS and FF. They are listed in the following table.

================================================  ==========  =========  ==================================
Path                                              Setup, SS   Hold, FF   Length and spare buffers
================================================  ==========  =========  ==================================
APB request into FILL_HOLD (spare_11_flop0/D)     +193.3 ps   +73.7 ps   within group 11
FILL_HOLD to the open flag (spare_14_flop0/D)     +142.0 ps   +132.8 ps  188 um, spare_11, 12 and 13 BUF
Read data bit 3 (CTRL[3] and the old terms)       +40.0 ps    +20.5 ps   group 00, 40 um back to the gate
Read data bit 9 (ID.REVISION)                     +66.9 ps    +44.6 ps   group 01, 25 um back
Read data bit 8 (ID.REVISION)                     +102.6 ps   +49.1 ps   group 01, 30 um back
fill_valid into port_valid_q                      +20.8 ps    +50.8 ps   group 04 on the reset input
fill_valid into fill_ready_q                      +24.1 ps    +50.7 ps   group 14 on the reset input
fill_valid into offer_q                           +57.6 ps    +43.3 ps   group 14 on the reset input
fill_valid into the offer copy (spare_04_flop0)   +121.5 ps   +15.3 ps   group 04
================================================  ==========  =========  ==================================

The worst setup path of the cluster is still release 2.0's, scan_in[22]
into tile 5, and so is the worst hold path. The flat check's setup went
from +8.2 to +7.2 ps on the same kind of path into a tile; the ECO touched
no net of it, and the cause of the 1.0 ps was not analysed.

After the clean run, ``make handoff view-check revision2-abstract-check``
on the same build gave 64 of 64 figures within the view check's limits and
the cluster's abstract byte for byte release 2.0's (2de731b3...).
``signoff run --release`` gave SIGNOFF PASS at the tile (28 passed) and at
the revision 2 cluster (31 passed, the record check 24 of 24), each with
its own output folder, on the working build, whose final DEFs are the
clean run's byte for byte. The bump sweep on the sign-off's count read the
same worst figures as release 2.0 (top 1.892% VDD and 1.842% VSS,
placement 2.142%), 0 of 32 origins over a limit.

5 What a next layout would change
=================================

The ECO holds release 2.0's layout, so three items found there stay as
they are; a next layout of each level would change them as follows.

- The placed cluster's -3.4 ps with ideal clocks, on a result port path:
  the placement repair would aim past zero on the port paths alone, not on
  the whole design, since a 10 ps margin on everything cost 5.6 ps of final
  setup and five times the route time.
- The spare share of 0.67% of the top's routed cells: more groups, placed
  first around the register file and the fill port, where this ECO used
  three of the four nearest groups and left six counter bits beyond 50 um
  of a free one.
- The tile's input hold buffers on its scan inputs: the tile's own minimum
  input delay would be taken from the cluster's scan paths instead of 0, so
  that the tile's flow no longer buffers them for hold.



5 Not run or failed
===================

- The bump sweep with the memories at 3 and 5 mW
  (``IR_SWEEP_COUNT=specification``) was not run on release 2.1; the grid
  and the cells are release 2.0's, and the sweep on the sign-off's count
  ran in the clean run.
- The flow's own timing read the read data bit 3 path at +11.0 ps at SS,
  where the sign-off reads +40.0 ps on the same layout; the difference
  between the two timers was not analysed. The flow figures of section 3
  are the flow's.
- eqcheck ended without an answer (exit 2) on two versions of the table:
  version 6 at 4 and 8 threads, whose port register fix still changed
  fill_ready_d, and version 9 at 4 threads, which it proved at 8. The
  revision 2 proofs run at 8 threads.
- The first whole sign-off run, on version 8, failed equiv and rtl on
  three registers (fill_ready_q, fill_ready_seen_q, ready_reset_q), since
  ready_reset_q, left without readers, was paired with the new open flag.
- The integration notes' figures of sections 1 and 5 to 8 are release
  2.0's and were not read again from release 2.1's views, except where
  section 2.4 gives them; the view check of release 2.1 passed (64 of 64).
- apb_reset_drop does not place presetn in the one-cycle band around the
  edge that starts an access, where the specification allows either
  outcome.
- The tile's power table and glitch estimate were not run again; the tile
  is release 2.0's byte for byte.
- The first ``signoff run --release`` of the cluster was stopped twice,
  once by the kernel for memory and once by hand, beside the clean run's
  sign-off; the third start, after the clean run's sweep, completed.
- CI's test command took 3,108 s on a fresh clone of 9f893a8, beside the
  clean run's sign-off on the same machine; its time alone was not
  measured.
- The sign-off's DRC deck ran on 260 of the cluster's 1,296 windows. In
  the record run's sample, 18 of the 34 cells whose pins the ECO changed
  lay in a window (windows 30, 42, 52, 72, 135, 190, 203 and 231, by a
  scratch script over the deck's window files); spare groups 00, 04, 11
  and 12 and the routes between the groups were outside it.
