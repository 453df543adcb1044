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
commit b6287aa (a fresh clone and an empty build folder): the whole sign-off
runs of both levels, which ended in SIGNOFF PASS at both, and the project's
own checks, which all passed, unless the source column names the flow. The
layouts of that run are byte for byte those of release 1.0 (final DEFs and
databases). Figures that involve the operand buffer and store macros rest
on the project's typical-only models and are estimates.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | 680 ps clock, 0 ps | +25.3 ps | +4.4 ps | sign-off slack | met |
| Hold slack, FF | 0 ps | +7.8 ps | +5.1 ps | sign-off slack | met |
| Placed WNS at SS | -34 ps | +25.0 ps | +25.1 ps | flow, placement | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,802.4 um2 | 135,037.6 um2 | sign-off goals | met |
| Utilization, routed | tile 68%, top 63% | 68.6% | 62.9% | own layout figures | met |
| Channels between tiles | at most 12 um | - | 11.664 um, no cells | own layout figures | met |
| SLVT share of cells | at most 28% | 10.8% | 9.2% | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | 0.464%, 0.442% | VDD 1.464%, VSS 1.898% | sign-off ir | met, VSS by 0.002 points |
| The top's IR at peak, memories at 3 and 5 mW | 1.9% per rail | - | VDD 1.054%, VSS 1.224% | own ir-placements | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.710% (tile 7, VSS) | own ir-placements | met |
| The same at bump origin (12.5, 37.5) | 3% per rail | - | worst 2.171% (tile 7, VSS) | own ir-placements-origin | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 3.2 ps | 16.4 ps | sign-off clocks | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Flat timing, SS and FF, both modes | 0 ps | - | setup +0.8 ps (SS), hold +5.4 ps (FF) | own flat-timing | met |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 44.1 ps | 51.3 ps | own clock report | met |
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

This is release 1.1, from commit b6287aa (the figures above). Both levels are
signed off: the whole sign-off run ends in SIGNOFF PASS at the tile (27
checks passed) and at the cluster (29 checks passed), in both modes at
SS, TT and FF, and `signoff run --release` gives SIGNOFF PASS at both. The
checks that the command found not applicable are listed in the record of
the release run (the lock check is not applicable outside the project's own
checkout). Every project check passes. No layout changed from release 1.0;
the GDS files are now written without time stamps, so their bytes differ,
and the views were written again (`make handoff view-check`).

The locked memory power table now adds 0.9 mW to each 64x256 store only, and
the sign-off counts each 128x64 operand buffer at its kit view's power,
8.06 to 8.10 mW at the peak workload, 5.1 mW over the specification's 3 mW.
On that count the cluster draws 453.3 mW at peak (647.5 mA a rail), and the
top's VSS drop is 1.898% at a clock leaf buffer at the south-east corner of
the south band (542.6, 8.6 um), 0.002 points under its 1.9% share. With the
memories at 3 and 5 mW the cluster draws 361.8 mW (516.9 mA a rail) and the
same drop is 1.224%. The integration notes (section 6) give both counts.

Clusters that abut on the chip sit at other bump origins. At the trial
sweep's worst origin, (12.5, 37.5) um, every tile placement stays within 3%
at 1.25 times peak (worst 2.171%), and so it does at all 32 origins on
12.5 um steps (`make ir-origin-sweep`, worst 2.503%), with the memories at
3 and 5 mW. With the buffers counted as the sign-off counts them, the same
sweep finds 2.400% at the signed-off origin but two origins over 3% (3.565%
at (62.5, 0.0), 3.031% at (12.5, 37.5)), so clusters must stand multiples of
100 um apart to share the signed-off origin. That rule stays a requirement
of the chip.

Items that stay open, each with its figure and cause:

- The reroute stage of the cluster leaves 5 router violations, which the
  last repair clears; they are listed for the stage health check that CI
  runs (`signoff/pending`).
- One mutant survives the sign-off's mutant check at the cluster (19 of 20
  control mutants caught), as described below.
- Margins that are thin but met: the top's VSS drop (0.002 points at the
  sign-off), flat setup at SS (+0.8 ps), cluster setup at SS (+4.4 ps).
- The project's drop check reads 0.20 (VDD) and 0.23 (VSS) points above the
  sign-off's on the same memory count; the cause was not traced. Run with
  the memories as the sign-off counts them (`IR_MEMORY_COUNT=signoff`), it
  therefore fails the top's 1.9% share on VSS (2.124%) where the sign-off
  passes (1.898%); `make signoff` runs it on the specification's count.
- The bump-origin rule above: on the sign-off's memory count, origins
  (62.5, 0.0) and (12.5, 37.5) give 3.565% and 3.031% at tile 7 (VSS).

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
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block, and its clock report |
| `make signoff` | both whole sign-off runs, then every own check |
| `make own-checks2` | layout figures, flat timing, the drop at each tile placement (at the signed-off bump origin and at 12.5, 37.5 um) and the view check on the final layouts |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF for each mode, netlist, SPEF and the constraints of each mode |
| `make view-check` | the cluster's Liberty at SS and FF against the routed cluster, per port group |
| `make tile-power` | each tile's power in the cluster's peak window, and the tile bench's (`make tile-power-table` copies the table) |
| `make ir-maps` | the drop check, and its maps of each tile placement and rail copied to `doc/images/ir/` |
| `make ir-placements-origin` | the drop check with the bump array at another origin (`IR_ORIGIN`, default 12.5 37.5) |
| `make ir-origin-sweep` | the drop check at all 32 distinct bump origins on 12.5 um steps, in one table (`make -j 4` runs them side by side; `IR_MEMORY_COUNT=signoff` counts the memories as the sign-off does) |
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
