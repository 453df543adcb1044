# Norham-GEMM cluster

Norham-GEMM is the integer core of sliced FP64 emulation. Operands arrive as
signed INT8 slices in high and low pairs, and Karatsuba forms each pair's
product from three slice products instead of four. One cluster holds eight
hardened tiles (`gemm_tile`, a 4 x 4 output-stationary array each) in a top
(`gemm_cluster`) with the fill and result ports, 18 operand buffer macros, 8
partial-product stores, the sequencer and an APB register file. It is built
in ASAP7 for 1.47 GHz (680 ps) at SS, 0.63 V, 100 C, and performs 128
slice-pair multiply-accumulates per cycle.

![Routed cluster](doc/images/gemm_cluster-revision1.png)

*The routed cluster of release 1.3, 559.4 x 241.4 um: tiles in one row,
operand buffers in the south band, stores in the north band. Register map
revision 1 was added to release 1.2's routed layout as an ECO; its cells sit
beside the register file at the west end of the south band, at the fill
port on the south edge and at res_ready on the north edge (drawn by `make
pictures`).*

## Targets and results

The figures below come from one `make signoff` run on a clean checkout of
commit d63915f (a fresh clone and an empty build folder): the whole sign-off
runs of the tile and of the cluster of register map revision 1, which
ended in SIGNOFF PASS at both, and the project's own checks, which all
passed, unless the source column names the flow. The tile's layout and GDS
are byte for byte those of release 1.1. The cluster's layout is release
1.2's final layout, rebuilt byte for byte, with the revision 1 ECO: new
cells in free sites, only the ECO's nets and the start nets whose pins
changed routed again, every other cell and wire held (the sign-off's frozen
check against release 1.2's layout). Figures that involve the operand
buffer and store macros rest on the project's typical-only models and are
estimates.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | 680 ps clock, 0 ps | +25.3 ps | +4.3 ps (release 1.2: +4.9) | sign-off slack | met |
| Hold slack, FF | 0 ps | +7.8 ps | +3.5 ps (release 1.2: +5.0) | sign-off slack | met |
| Placed WNS at SS | -34 ps | +25.0 ps | +25.1 ps (release 1.2's placement, which the ECO keeps) | flow, placement | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,802.4 um2 | 135,037.6 um2 | sign-off goals | met |
| Utilization, routed | tile 68%, top 63% | 68.6% | 62.95% | own layout figures | met |
| Channels between tiles | at most 12 um | - | 11.664 um, no cells | own layout figures | met |
| SLVT share of cells | at most 28% | 10.8% | 9.25% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | 0.464%, 0.442% | VDD 1.491%, VSS 1.690% | sign-off ir | met |
| The top's sign-off IR, the project's bar | 1.70% per rail | - | VDD 1.491%, VSS 1.690% | own ir-margin | met, VSS by 0.01 points |
| IR at every bump origin on 12.5 um steps, memories as the sign-off counts them | top 2.4% at peak, each tile placement 3% at 1.25 times peak | - | worst top 2.091% (VDD) and 2.089% (VSS), worst placement 2.584% (tile 7, VSS); 0 of 32 origins over a limit | own ir-origin-sweep | met |
| The same sweep, memories at 3 and 5 mW | as above | - | worst top 1.226% (VDD) and 1.266% (VSS), worst placement 1.903% (tile 7, VSS); 0 of 32 origins over a limit | own ir-origin-sweep (`IR_SWEEP_COUNT=specification`), on release 1.2's layout, whose grid release 1.3 keeps; not run on release 1.3 | met (release 1.2) |
| The top's IR at peak, memories at 3 and 5 mW | 1.9% per rail | - | VDD 0.927%, VSS 0.975% | own ir-placements | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.686% (tile 1, VDD) | own ir-placements | met |
| Revision 1 ECO against release 1.2's final layout | ports, pins, outline, placement and M1 to M9 with V1 to V8 held, but for the ECO's names | - | 0 cells moved or resized; 687 added, 145 removed (swept); 902 nets routed (687 new, 215 start nets whose pins changed); M8, M9, V7, V8 unchanged | sign-off frozen | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 3.2 ps | 15.4 ps | sign-off clocks | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Flat timing, SS and FF, both modes | 0 ps | - | setup +0.7 ps (SS), hold +3.8 ps (FF) | own flat-timing | met |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 44.1 ps | 54.9 ps (at a new clock gate) | own clock report | met |
| Hand-off views against the routed cluster | 5 ps or 3% | - | 64 of 64 figures | own view-check | met |
| Power, peak workload, TT | - | 27.3 mW | 453.4 mW (buffers at their kit 8.1 mW; 361.9 mW at 3 and 5 mW) | sign-off power, own ir-placements | estimate |

## Peak power of each tile

Each tile's power at the peak workload, at TT as sign-off counts power, is
listed below with the activity that gave it. The cluster bench's workload
run was simulated with every tile as its routed netlist, and each tile's
activity was taken over the bench's steady window. Toggle rates are mean
toggles per bit and clock cycle at the tile's pins. The last row is the tile
bench's own workload run, whose activity the tile's sign-off counts (27.32
mW there, with the command's own extraction and simulation). The figures
come from `make tile-power` at commit 499e4d1 on the tile of commit 4f8f927.

| Tile | Internal mW | Switching mW | Leakage mW | Total mW | Run | Seed | Window ns | op_a | op_b | pp_data |
|---|---|---|---|---|---|---|---|---|---|---|
| g_tile[0] | 17.55 | 10.33 | 0.028 | 27.91 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.500 | 0.049 |
| g_tile[1] | 17.56 | 10.34 | 0.028 | 27.92 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.501 | 0.050 |
| g_tile[2] | 17.55 | 10.33 | 0.028 | 27.91 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.500 | 0.050 |
| g_tile[3] | 17.55 | 10.33 | 0.028 | 27.91 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.501 | 0.050 |
| g_tile[4] | 17.55 | 10.33 | 0.028 | 27.91 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.500 | 0.050 |
| g_tile[5] | 17.55 | 10.33 | 0.028 | 27.90 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.499 | 0.051 |
| g_tile[6] | 17.55 | 10.33 | 0.028 | 27.91 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.501 | 0.050 |
| g_tile[7] | 17.55 | 10.33 | 0.028 | 27.91 | cluster bench, workload | 2 | 670.4 to 2580.4 | 0.499 | 0.502 | 0.051 |
| gemm_tile | 17.36 | 10.21 | 0.028 | 27.60 | tile bench, workload | 1 | 0.0 to 2753.7 | 0.500 | 0.500 | 0.050 |

## Status

This is release 1.3, from commit d63915f (the figures above). Both levels
are signed off: the whole sign-off run ends in SIGNOFF PASS at the tile (27
checks passed) and at the cluster of register map revision 1
(`signoff/gemm_cluster-revision1.toml`, 30 checks passed, the frozen check
against release 1.2's layout among them), in both modes at SS, TT and FF,
and `signoff run --release` gives SIGNOFF PASS at both. The checks that the
command found not applicable are listed in the record of the release run
(the lock check is not applicable outside the project's own checkout).
Every project check passes. `make handoff view-check` ran on the same
build; the cluster's LEF is byte for byte the one written from release
1.2's layout.

Release 1.3 adds register map revision 1: ID reads 0x4E47_0104 (REVISION
1), and FILL_STALLS (0x020) and RESULT_STALLS (0x024) count the clk cycles
at which a port stalled, under COUNT and CLEAR as KSTEPS and ISSUE_CYCLES
are, two edges after the ports sample (interface, section 5.2). Pins,
outline and every other register are as in release 1.2, and so is the
tile. The change was made as a functional ECO on release 1.2's routed
cluster (integration notes, section 3): `make cluster` builds release
1.2's layout, checks its final DEF and GDS against release 1.2's digests,
applies the RTL patch `eco/revision1.patch` to a copy, synthesizes it, and
copies the new and changed registers' input cones into the routed
database under the prefix `eco_`, places them in free sites, clocks them
from existing leaves, stitches them into the nearest chains, routes only
their nets and the 215 start nets whose pins changed, and repairs only the
ECO's cells. The patch is proved equal to the new RTL without layout in
CI, with a fault run that drops one connection, and the routed netlist in
`make signoff`. Setup slack at SS went from +4.9 to +4.3 ps on the same
worst path in both releases (scan_in[33] to a fill port flop's scan input),
which the ECO did not touch, hold at FF from +5.0 to +3.5 ps because three new
clock gates load a leaf of the tree, flat setup at SS from +0.04 to +0.7 ps
and flat hold at FF from +5.3 to +3.8 ps. The sign-off drop, the
utilization band and the SLVT share stay where they were.

Release 1.2's layout is still built byte for byte, and its sign-off
configuration (`signoff/gemm_cluster.toml`) stays, but `make signoff` now
runs the cluster's sign-off on revision 1 only.

Items that stay open, each with its figure and cause:

- The reroute stage of release 1.2's cluster leaves 5 router violations,
  which the last repair clears; they are listed for the stage health
  check that CI runs (`signoff/pending`).
- One mutant survives the sign-off's mutant check at the cluster (19 of 20
  control mutants caught), as described below.
- Margins that are thin but met: the top's VSS drop at 1.690% against the
  project's 1.70% (1.9% for the sign-off), the flow's setup at SS on the
  result flag's path (+0.7 ps, res_ready to out_valid_copy_q), flat setup
  at SS (+0.7 ps), cluster setup at SS (+4.3 ps), cluster hold at FF (+3.5
  ps, at a start flop whose leaf carries three new clock gates), and the
  clock tree's slew (54.9 ps at a new clock gate against the project's 60
  ps).
- COUNT, and with it the stall counters, is unknown in four-state
  simulation after a core reset until the first write of CTRL, since the
  APB crossing's request synchronizer and acknowledge register have no
  reset (release 1.2's behaviour). The sign-off bench runs two-state and
  passes; the bench's control test run four-state in the simulator fails
  on unknown read data after reset (KSTEPS, ISSUE_CYCLES, SCRATCH). The
  simulator wrapper exited 0 on that failure until this release, since
  the bench reports a failed test by a BENCH FAIL line alone; it now exits
  1 on such a line.
- A fill stall at the edge at which the fill port opens after a reset may
  be left out of FILL_STALLS where the reset synchronizers resolve an
  edge apart (interface, section 5.2).
- The counters' fourth 8-bit segment and their wrap at 2^32 are not
  reached by any bench run (the longest counts 300,000 stalls); the
  segment logic is the same module as the three that are.
- The ECO's edit stage replaced the fill of most of the die (139,242 of
  release 1.2's fill cells became 136,820 of the ECO's), where it should
  take out fill only where its cells go: its first pass clears fill around
  the new cells' places before they are legalized, and the fill stage
  refills every free site. Fill holds no wire, and every start cell and
  wire is kept (frozen check); the next ECO should clear fill only at the
  legal places (integration notes, sections 4 and 9).
- The same bump sweep with the memories at 3 and 5 mW was not run on
  release 1.3's layout; its figures are release 1.2's, whose grid release
  1.3 keeps.
- Bump origins off the 12.5 um steps were not analysed.
- The sign-off's DRC deck ran on 280 of the die's 1,400 windows, as it does
  by default. 664 of the ECO's 687 cells lie in 33 of the windows drawn
  (`eco/drc_windows.py` on the release run's DRC folder); the other 23 and
  the rest of the die were not checked by the deck. The router's check
  and OpenROAD's check of the ECO's routes cover every routed net.

One mutant survives at the cluster: tile 0's reset copy stuck at 1. With
the specification's 16-cycle minimum core reset, a tile that misses its
reset empties its pipeline by itself within 13 edges, so nothing differs
at the cluster's ports, and the sign-off testbench may not look inside the
design. The project's four-state reset check watches every tile's reset pin
and catches it (its fault run holds that register), which the sign-off
mutant score doesn't count. At the tile, the earlier survivor (lane 0's
output enable stuck at 1) is now caught, since the interface specifies that
pp_data holds its value while pp_valid is low and the tile testbench checks
it every cycle.

RTL is frozen at commit 2fd15ab, the RTL of release 1.2, which the
repository keeps unchanged so that release 1.2's layout stays buildable.
Register map revision 1 is the one change made since, as a patch
(`eco/revision1.patch`, applied by make to a copy in
`build/eco/revision1`) for the reason above: software could not tell
whether the fill or the result network held the cluster back. The outlines are 58.320 x 116.640 um for
the tile and 559.440 x 241.380 um for the cluster (core 550.800 x 232.740
um). The sign-off command's die and core areas are those of the layout's die
box and rows; its 137,540 um2 for the cluster of commit 500ee04 was that
layout's die, 569.808 x 241.380 um.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and on revision 1's RTL, the flow at full size
through detailed routing at both levels (the cluster through its reroute
stage, on the tile's routed views), the sign-off command's early checks on
each placed DEF, equivalence of each level's placed netlist with its RTL,
the proof of the revision 1 netlist patch, applied to release 1.2's
synthesized netlist without layout, against the new RTL, and the project's
own checks: floorplan and scan targets, stage health at placement and
after routing, scan shift through every chain, the four-state reset
simulation (on revision 1 too), and the fault runs that each of these
must fail (the patch with one connection dropped among them).

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | the tile from RTL to GDS, its views and its clock report |
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block (the last repair in `repair.odb`, the top-metal grid and extraction in the final stage), and its clock report |
| `make revision1` | the revision 1 ECO on release 1.2's routed cluster in `build/gemm_cluster-revision1` (part of `make cluster`): patch, edit, route with the OpenROAD route check, final extraction and GDS, and its clock report |
| `make revision1-start` | release 1.2's final DEF and GDS against their digests (`eco/release-1.2.sha256`) |
| `make revision1-frozen-table`, `make revision1-frozen-check` | write, or compare with the build, the sign-off's frozen table of the ECO (`signoff/gemm_cluster-revision1.frozen.toml`, generated) |
| `make equiv-revision1_patch`, `make revision1-patch-fault` | the netlist patch against the new RTL, and its fault run |
| `make equiv-revision1_final` | the ECO's routed netlist against the new RTL |
| `make signoff` | the whole sign-off runs of the tile and of the revision 1 cluster, the start's digests and the frozen table, then every own check and the routed netlist's equivalence |
| `make signoff-gemm_cluster` | the whole sign-off run of release 1.2's cluster, which `make signoff` no longer runs |
| `make own-checks2` | layout figures, flat timing, the drop at each tile placement at the signed-off bump origin and at every origin on 12.5 um steps, the sign-off drop against the project's bar, the feed table against the layout, and the view check on the final layouts |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF for each mode, netlist, SPEF and the constraints of each mode |
| `make view-check` | the cluster's Liberty at SS and FF against the routed cluster, per port group |
| `make tile-power` | each tile's power in the cluster's peak window, and the tile bench's (`make tile-power-table` copies the table) |
| `make ir-maps` | the drop check and the sweep, with the maps of each tile placement and rail and of the sweep's worst placement copied to `doc/images/ir/` |
| `make ir-placements-origin` | the drop check with the bump array at another origin (`IR_ORIGIN`, default 62.5 0) |
| `make ir-origin-sweep` | the drop check at all 32 distinct bump origins on 12.5 um steps, in one table, with the memories as the sign-off counts them (`IR_SWEEP_COUNT=specification` for 3 and 5 mW); eight sessions of four origins, which `make -j 8` runs side by side in about 4 GB each |
| `make ir-margin` | the cluster sign-off's own drop against the project's 1.70% a rail |
| `make sources-check` | the committed bump feed table against one written from the final layout (`make gemm_cluster-sources` writes it) |
| `make pictures` | the layout pictures in doc/images |

Every stage saves a database and a DEF under `build/`, and is redone only
when the content of its inputs changes. `THREADS` (4 by default) is part of
no key but changes the layout: the committed figures come from 4 threads,
as CI runs.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD and KLayout for pictures and
the GDS merge, ImageMagick for the pictures and the drop maps, Verilator, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
step each one runs. Nothing outside `tools/` names them.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers, resets and ordering rules
- `doc/integration.rst`: the integration notes of the cluster, with its views
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure and cause
