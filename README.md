# Norham-GEMM cluster

Norham-GEMM is the integer core of sliced FP64 emulation. Operands arrive as
signed INT8 slices in high and low pairs, and Karatsuba forms each pair's
product from three slice products instead of four. One cluster holds eight
hardened tiles (`gemm_tile`, a 4 x 4 output-stationary array each) in a top
(`gemm_cluster`) with the fill and result ports, 18 operand buffer macros, 8
partial-product stores, the sequencer and an APB register file. It is built
in ASAP7 for 1.47 GHz (680 ps) at SS, 0.63 V, 100 C, and performs 128
slice-pair multiply-accumulates per cycle.

![Routed cluster](doc/images/gemm_cluster.png)

*The routed cluster, 559.4 x 241.4 um: tiles in one row, operand buffers in
the south band, stores in the north band (drawn by `make pictures`).*

## Targets and results

The figures below come from one `make signoff` run on a clean checkout of
commit 44c66d8 (a fresh clone and an empty build folder): the whole sign-off
runs of both levels, which ended in SIGNOFF PASS at both, and the project's
own checks, which all passed, unless the source column names the flow. The
tile's layout and GDS are byte for byte those of release 1.1; the cluster's
final layout differs from release 1.1's only on M8, M9 and the vias V7 and
V8 (the sign-off's frozen check against the repaired layout, which is byte
for byte release 1.1's final layout). Figures that involve the operand
buffer and store macros rest on the project's typical-only models and are
estimates.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | 680 ps clock, 0 ps | +25.3 ps | +4.9 ps | sign-off slack | met |
| Hold slack, FF | 0 ps | +7.8 ps | +5.0 ps | sign-off slack | met |
| Placed WNS at SS | -34 ps | +25.0 ps | +25.1 ps | flow, placement | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,802.4 um2 | 135,037.6 um2 | sign-off goals | met |
| Utilization, routed | tile 68%, top 63% | 68.6% | 62.9% | own layout figures | met |
| Channels between tiles | at most 12 um | - | 11.664 um, no cells | own layout figures | met |
| SLVT share of cells | at most 28% | 10.8% | 9.2% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | 0.464%, 0.442% | VDD 1.491%, VSS 1.690% | sign-off ir | met |
| The top's sign-off IR, the project's bar | 1.70% per rail | - | VDD 1.491%, VSS 1.690% | own ir-margin | met, VSS by 0.01 points |
| IR at every bump origin on 12.5 um steps, memories as the sign-off counts them | top 2.4% at peak, each tile placement 3% at 1.25 times peak | - | worst top 2.091% (VDD) and 2.089% (VSS), worst placement 2.584% (tile 7, VSS); 0 of 32 origins over a limit | own ir-origin-sweep | met |
| The same sweep, memories at 3 and 5 mW | as above | - | worst top 1.226% (VDD) and 1.266% (VSS), worst placement 1.903% (tile 7, VSS); 0 of 32 origins over a limit | own ir-origin-sweep (`IR_SWEEP_COUNT=specification`), run on the release build after the release run | met |
| The top's IR at peak, memories at 3 and 5 mW | 1.9% per rail | - | VDD 0.927%, VSS 0.975% | own ir-placements | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.685% (tile 1, VDD) | own ir-placements | met |
| Top-metal grid stage against the repaired layout | M8, M9, V7, V8 only | - | 0 cells added, removed, resized or moved; 2 nets (VDD, VSS) rerouted | sign-off frozen | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 3.2 ps | 16.0 ps | sign-off clocks | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Flat timing, SS and FF, both modes | 0 ps | - | setup +0.04 ps (SS), hold +5.3 ps (FF) | own flat-timing | met |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 44.1 ps | 51.8 ps | own clock report | met |
| Hand-off views against the routed cluster | 5 ps or 3% | - | 64 of 64 figures | own view-check | met |
| Power, peak workload, TT | - | 27.3 mW | 453.3 mW (buffers at their kit 8.1 mW; 361.8 mW at 3 and 5 mW) | sign-off power, own ir-placements | estimate |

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

This is release 1.2, from commit 44c66d8 (the figures above). Both levels
are signed off: the whole sign-off run ends in SIGNOFF PASS at the tile (27
checks passed) and at the cluster (30 checks passed, the frozen check among
them), in both modes at SS, TT and FF, and `signoff run --release` gives
SIGNOFF PASS at both. The checks that the command found not applicable are
listed in the record of the release run (the lock check is not applicable
outside the project's own checkout). Every project check passes.

The cluster's top-metal grid was changed on the routed layout, by a stage of
its own after the last repair: M8 and M9 straps of 2.0 um on a 6.0 um pitch,
the densest that the kit's spacing rule for wide straps allows, in place of
1.6 um on 5.2 um, and M9 straps run to 0.5 um from the die's north and south
edges, so that pads partly off those edges feed both rails. M1 to M7, the
cells and their places are as routed in release 1.1, as the sign-off's
frozen check shows. The top's sign-off drop went from 1.898% to 1.690% on
VSS, within the project's bar of 1.70%, and from 1.464% to 1.491% on VDD,
since the wider M9 pitch leaves 262 VDD feed points under the pads at the
signed-off origin where there were 274. Every bump origin on 12.5 um steps
keeps 3% at each tile placement and 2.4% at the top's own cells with the
memories as the sign-off counts them (worst 2.584% at tile 7 and 2.091% at
the top; on release 1.1's layout the same check found 3.226% and 2.651% at
one origin). The placement rule of release 1.1, that clusters stand
multiples of 100 um apart, is withdrawn (integration notes, section 6.1).
Setup slack at SS went from +4.4 to +4.9 ps, hold at FF from +5.1 to +5.0
ps, and flat setup at SS from +0.8 to +0.04 ps.

The project's drop check now solves the grid as the sign-off's does
(OpenROAD, on the DEF, each feed point a square as wide as its strap), and
reproduces release 1.1's sign-off figures; the router's own solver, which
it used before, gives each shape of a macro's supply pin an equal share of
the macro's current, where OpenROAD joins them into one node, and read 0.17
to 0.20 points more at the top's worst cell. The sign-off's feed table had
been written from an earlier grid and lacked 22 VDD points at the north
edge; `make sources-check` now compares it with the layout's. Both are
traced in the integration notes, section 6.3.

Items that stay open, each with its figure and cause:

- The reroute stage of the cluster leaves 5 router violations, which the
  last repair clears; they are listed for the stage health check that CI
  runs (`signoff/pending`).
- One mutant survives the sign-off's mutant check at the cluster (19 of 20
  control mutants caught), as described below.
- Margins that are thin but met: the top's VSS drop at 1.690% against the
  project's 1.70% (1.9% for the sign-off), flat setup at SS (+0.04 ps),
  cluster setup at SS (+4.9 ps).
- Bump origins off the 12.5 um steps were not analysed.
- The sign-off's DRC deck ran on 280 of the die's 1,400 windows, as it does
  by default; the vias that the grid stage made again at M7 strap ends lie
  along the bands' edges, and were not all in the windows drawn.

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

RTL is frozen at commit 2fd15ab. The outlines are 58.320 x 116.640 um for
the tile and 559.440 x 241.380 um for the cluster (core 550.800 x 232.740
um). The sign-off command's die and core areas are those of the layout's die
box and rows; its 137,540 um2 for the cluster of commit 500ee04 was that
layout's die, 569.808 x 241.380 um.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size through detailed routing at
both levels (the cluster through its reroute stage, on the tile's routed
views), the sign-off command's early checks on each placed DEF, equivalence
of each level's placed netlist with its RTL, and the project's own checks:
floorplan and scan targets, stage health at placement and after routing,
scan shift through every chain, the four-state reset simulation, and the
fault runs that each of these must fail.

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | the tile from RTL to GDS, its views and its clock report |
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block (the last repair in `repair.odb`, the top-metal grid and extraction in the final stage), and its clock report |
| `make signoff` | both whole sign-off runs, then every own check |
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
