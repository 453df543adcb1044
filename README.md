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

*The routed cluster of release 2.2, 538.7 x 230.6 um. Tiles in one row
with channels of 11.7 um, operand buffers in the south band, stores in the
north band, 40 spare cell groups in the two bands, all free (drawn by
`make pictures`).*

![Routed tile](doc/images/gemm_tile.png)

*The routed tile of releases 2.0 to 2.2, 55.7 x 109.6 um: operands enter
on the south edge, results leave on the north edge.*

## Targets and results

The figures below come from one `make -j 6 signoff THREADS=8` on a fresh
clone of commit 784faff with an empty build folder (5,046 s, exit 0):
the whole sign-off runs of the tile and of the cluster, which ended in
SIGNOFF PASS at both, and the project's own checks, which all passed,
unless the source column names another run. Figures that involve the
operand buffer and store macros rest on the project's typical-only models
and are estimates. Release 2.1's figures (commit 9f893a8) are given in
parentheses.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | at least +10 ps | +24.3 ps (+24.3) | +16.7 ps (+19.8) | sign-off slack | met |
| Hold slack, func and shift, FF | at least +5 ps | +7.5 ps (+7.5) | +6.4 ps (+12.8) | sign-off slack | met |
| Memory inputs, with setup and hold checks of 55 ps | as the cluster | - | setup at SS +62.7 ps (a store's addr_in), hold at FF +13.0 ps (an operand buffer's waddr_in) | sign-off slack (its per-endpoint table) | met |
| Flat timing across both levels, both modes | at least +5 ps setup at SS and hold at FF | - | setup +5.5 ps (+7.2), hold +7.2 ps (+8.1) | own flat-timing | met |
| A finished reduction followed in its half by words of the next one | its block leaves within 28 + min(depth, 64) edges, with and without FILL_HOLD | - | depths and fill_hold runs pass (both fail on release 2.1's RTL, in every case) | sign-off bench | met |
| Listed misses held to their figures | a worse figure fails | - | health-figure-fault and clock-slew-fault caught | own fault runs (CI) | met |
| Equivalence with the RTL | proved | 4,599 registers (equiv) | 11,967 of 11,967 registers (equiv and rtl); own proof of the final netlist | sign-off equiv, rtl; own equiv-gemm_cluster_final | met |
| Tile power, peak workload, TT | at most release 1.4's 22.87 mW | 22.79 mW (22.79) | - | sign-off power | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,108.9 um2 | 124,214.4 um2 | sign-off goals | met |
| Utilization, routed | tile 67.5 to 69.0%, top 62.78 to 65.00% | 68.49% | 64.16% (64.20%) | own layout figures | met |
| Channels between tiles | at most 12 um, empty | - | 11.664 um, no cells | own layout figures | met |
| Spare cells | every register of the register file, sequencer and both ports within 50 um of a free group | 4 groups, 44 cells | 40 of 40 groups free; worst 31.3 um (result port) (33 free, 6 counter bits beyond 50 um) | own spares-check | met |
| SLVT share of cells | at most 28% | 15.3% | 6.45% (5.6%) | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | VDD 0.263%, VSS 0.270% | VDD 1.457%, VSS 1.522% (1.472%, 1.547%) | sign-off ir | met |
| The top's sign-off IR, the project's bar | 1.70% per rail | - | VDD 1.457%, VSS 1.522% | own ir-margin | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.336% (tile 4, VSS; 1.335%); the top at peak VDD 0.835%, VSS 0.969% (0.952%, 1.045%) | own ir-placements | met |
| IR at every bump origin on 12.5 um steps, memories as the sign-off counts them | top 2.4% at peak, each tile placement 3% at 1.25 times peak | - | worst top 1.885% (VDD, origin 50.0, 37.5) and 1.845% (VSS, origin 0.0, 37.5), worst placement 2.084% (tile 7, VSS); 0 of 32 origins over a limit (worst placement 2.142%) | own ir-origin-sweep | met |
| Four-state run of the cluster bench's control test | seeds 1 to 16 pass | - | 16 of 16 | own four-state-control | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% (438 lines, 188 branches) | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 12.3 ps | 20.1 ps (10.7) | sign-off clocks | met |
| Clock tree at SS: sinks, mean insertion, spread | - | 4,602 sinks, 247.1 ps, 17.5 ps | 11,938 sinks, 502.4 ps, 275.7 ps (11,935, 451.1 ps, 269.5 ps) | own clock report | - |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 53.7 ps | 54.0 ps (51.9) | own clock report | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Hand-off views against the routed cluster | 5 ps or 3% | - | 64 of 64 figures | own view-check | met |
| Power, peak workload, TT | - | 22.79 mW | 419.1 mW (420.2 mW) | sign-off power | estimate |

## Peak power of each tile

Each tile's power at the peak workload, at TT as sign-off counts power, is
listed below with the activity that gave it. The cluster bench's workload
run was simulated with every tile as the tile's routed netlist, and each
tile's activity was taken over the bench's steady window. Toggle rates are
mean toggles per bit and clock cycle at the tile's pins. The last row is
the tile bench's own workload run, whose activity the tile's sign-off
counts (22.79 mW there, with the command's own extraction and simulation).
The figures come from `make tile-power` at commit 2040cfd, with release
2.2's RTL and bench, on the tile layout that the clean run repeats byte for
byte; they equal those of commit d7b80ad (release 1.4: 23.40 to 23.42 mW a
tile).

| Tile | Internal mW | Switching mW | Leakage mW | Total mW | Run | Seed | Window ns | op_a | op_b | pp_data |
|---|---|---|---|---|---|---|---|---|---|---|
| g_tile[0] | 13.47 | 9.83 | 0.029 | 23.33 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.501 | 0.049 |
| g_tile[1] | 13.47 | 9.83 | 0.029 | 23.33 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.499 | 0.051 |
| g_tile[2] | 13.48 | 9.84 | 0.029 | 23.35 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.502 | 0.050 |
| g_tile[3] | 13.47 | 9.83 | 0.029 | 23.32 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.499 | 0.051 |
| g_tile[4] | 13.47 | 9.83 | 0.029 | 23.32 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.500 | 0.049 |
| g_tile[5] | 13.47 | 9.83 | 0.029 | 23.34 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.500 | 0.050 |
| g_tile[6] | 13.47 | 9.83 | 0.029 | 23.33 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.501 | 0.050 |
| g_tile[7] | 13.47 | 9.83 | 0.029 | 23.34 | cluster bench, workload | 2 | 671.9 to 2581.9 | 0.500 | 0.501 | 0.050 |
| gemm_tile | 13.32 | 9.72 | 0.029 | 23.07 | tile bench, workload | 1 | 0.0 to 2753.7 | 0.500 | 0.500 | 0.050 |

## Status

This is release 2.2, from commit 784faff (the figures above, from its
clean run); later commits change documents only. Both levels are signed
off: the whole sign-off run ends in SIGNOFF PASS at the tile (27
checks passed) and at the cluster (30 passed), and `signoff run
--release` gives SIGNOFF PASS at both (the tile 28 checks passed, the cluster 31, each with its own output
folder, on the working build, whose final DEFs are the clean run's byte for
byte). Every project check of
`make signoff` passes, the view check among them (64 of 64 figures). CI's test
command passed on a fresh clone of commit 784faff with an empty home
(`.ci/run`, 781 s, beside the clean run).

Release 2.2 lays the cluster out again from the RTL of record, which now
holds register map revision 2 (CTRL.FILL_HOLD, ID 0x4E47_0204), and
mends three faults of release 2.1:

- A buffer half passed early only when its newest word carried the last
  flag, so a finished reduction followed in its half by the first words of
  the next one never left while no further word was offered, and under
  FILL_HOLD the drain never ended. The fill side now holds the last flag
  for its current half (specification, section 4.2; design review C8). The
  cluster bench's depths and fill_hold runs cover it, and fail on the old
  RTL.
- The constraints derated the memories' delays but not their setup and
  hold checks, which were signed off at the Liberty's 50 ps instead of the
  specification's 55 ps. Both checks are now derated (design review C9).
- The stage health check, the clock report and the flat timing check
  passed any figure once `signoff/pending` listed the key. They now hold a
  listed miss to its row's figure and fail on a row without one.

The tile is release 2.0's byte for byte. The cluster keeps release 2.0's
outline, floorplan, pin regions, grid and bump feed table, and its spare
groups are all free again. The pin placer places the signal pins anew in
their regions, so 872 of the 1,067 signal pins lie elsewhere on the same
edge as in releases 2.0 and 2.1 (by at most 87.6 um), and a chip must take
the new abstract, views and netlist (integration notes, section 2.5).
Release 2.1's ECO (`eco/`, `flow/revision2/`,
`tools/revision2_equiv.mk`, `signoff/gemm_cluster-revision2*.toml`) stays
in the tree outside the build and CI; it runs at commit 4542a01.

Items that stay open, each with its figure and cause:

- The reroute stage leaves one router violation, an M6 spacing between a
  VSS wire and tile 7's edge, which `signoff/pending` lists with its count
  for the stage health check that CI runs. The sign-off's routing and DRC
  checks pass on the final layout.
- Hold at FF has +6.4 ps against the project's 5 ps on fill port inputs
  (release 2.1: +12.8 ps), and the flat check reads +5.5 ps of setup into
  tile 0's scan input against its 5 ps (release 2.1: +7.2 ps). Both are
  met with less room than before; the runs record of release 2.2,
  sections 4 and 6, gives the cause.
- The bump-origin sweep with the memories at the specification's 3 and 5
  mW was not run on release 2.2 (release 2.0: 0 of 32 origins over); the
  sweep on the sign-off's count and the drop at each placement at 3 and 5
  mW were.
- The spare cells are 0.68% of the top's 64,256 placed components (1.66%
  of its 26,427 synthesized cells), under the 1 to 2% asked of the routed
  top.
- The tile's own input hold buffers on its scan inputs stay: the tile's
  minimum input delay of 0 puts them in, and the cluster cannot remove
  them. A next tile layout would take a minimum input delay from the
  cluster's scan paths.
- One mutant survives the sign-off's mutant check at the cluster, as
  described below.
- The flat check counts its port budgets from a tile register, whose
  common clock path with the top's port registers is short; the top's port
  paths read less there than in the cluster's sign-off.
- A fill stall at the edge at which the fill port opens after a reset may
  be left out of FILL_STALLS where the reset synchronizers resolve an edge
  apart (interface, section 5.2), and the counters' fourth 8-bit segment
  and their wrap at 2^32 are reached by no bench run.
- apb_reset_drop tests presetn falling well before and well after the
  edge that starts an access, not the one-cycle band between, where the
  specification allows either outcome.
- The interface does not state STATUS.IDLE while a reduction that is not
  cut waits for its later words outside the hold; the RTL reads 0 there,
  and no bench run reads it.
- Counted with an estimate of glitch power, which the sign-off leaves out,
  the tile draws about 2.4 mW more (make tile-glitch-estimate, release
  2.0's tile).
- Bump origins off the 12.5 um steps were not analysed.
- The sign-off's DRC deck ran on a sample of each level's windows, as it
  does by default (the cluster 260 of 1,296, the tile 36 of 66); the rest
  was not checked by the deck.

One mutant survives at the cluster: tile 0's reset copy stuck at 1. With
the specification's 16-cycle minimum core reset, the last stray word of
tile 0 reaches store 0 by edge 16 after rst_n falls, and store 0 ignores
writes until edge 20 or later, so nothing differs at the cluster's ports.
A scratch bench with an 11- or 12-cycle reset catches it, one with 13 or 14
does not, and the sign-off testbench may not look inside the design. The
project's four-state reset check watches every tile's reset pin and
catches it (its fault run holds that register), which the sign-off mutant
score doesn't count. The tile's 20 control mutants are all caught.

The outlines are 55.728 x 109.620 um for the tile and 538.704 x 230.580 um
for the cluster (core 530.064 x 221.940 um), as in release 2.0.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the four-state run of the cluster bench's control
test at seeds 1 to 16, the flow at full size through detailed routing at
both levels (the cluster through its reroute stage), the sign-off command's
early checks on each placed DEF, equivalence of each level's netlists with
its RTL, and the project's own checks: floorplan and scan targets, stage
health at placement and after routing, scan shift through every chain, the
four-state reset simulation, and the fault runs that each of these must
fail, those of the pending list's figures among them.

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | the tile from RTL to GDS, its views and its clock report |
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block (the last repair in `repair.odb`, the top-metal grid and extraction in the final stage), its picture and clock report |
| `make signoff` | the whole sign-off runs of the tile and of the cluster, then every own check and the cluster's final netlist's equivalence |
| `make own-checks2` | layout figures, flat timing, the drop at each tile placement at the signed-off bump origin and at every origin on 12.5 um steps, the sign-off drop against the project's bar, the feed table against the layout, the view check and the spare check on the final layouts |
| `make spare-table`, `make spares-check` | write, or compare with the final layouts, the generated tables of spare groups (`doc/spare_cells_*.rst`), and check the groups' reach |
| `make four-state-control` | the cluster bench's control test at seeds 1 to 16 in four-state simulation |
| `make tile-power-breakdown SIGNOFF_MW=...` | the tile's power by cell class and by unit, the registers that load unchanged values, and the total against the sign-off's figure |
| `make tile-glitch-estimate SIGNOFF_MW=...` | the breakdown, and one array cell's logic simulated with cell delays beside the zero-delay run, for an estimate of glitch power |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF for each mode, netlist, SPEF and the constraints of each mode |
| `make view-check` | the cluster's Liberty at SS and FF against the routed cluster, per port group |
| `make tile-power` | each tile's power in the cluster's peak window, and the tile bench's (`make tile-power-table` copies the table) |
| `make ir-maps` | the drop check and the sweep, with the maps of each tile placement and rail and of the sweep's worst placement copied to `doc/images/ir/` |
| `make ir-origin-sweep` | the drop check at all 32 distinct bump origins on 12.5 um steps, in one table, with the memories as the sign-off counts them (`IR_SWEEP_COUNT=specification` for 3 and 5 mW); eight sessions of four origins, which `make -j 8` runs side by side in about 4 GB each |
| `make ir-margin` | the cluster sign-off's own drop against the project's 1.70% a rail |
| `make sources-check` | the committed bump feed table against one written from the final layout (`make gemm_cluster-sources` writes it) |
| `make pictures` | the layout pictures in doc/images |

Every stage saves a database and a DEF under `build/`, and is redone only
when the content of its inputs changes. `THREADS` (4 by default) is part of
no key; release 2.0's final DEFs were the same byte for byte at 4 and at 8
threads, and the clean run used 8.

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
- `doc/spare_cells_cluster.rst`, `doc/spare_cells_tile.rst`: the spare
  groups of each level, their places and their state (generated by `make
  spare-table`)
- `eco/`: release 2.1's revision 2 patch, connection table and ECO
  scripts, which run at commit 4542a01
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure and cause
