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

*The routed cluster of release 2.0, 538.7 x 230.6 um: tiles in one row
with channels of 11.7 um, operand buffers in the south band, stores in the
north band, 40 spare cell groups in the two bands (drawn by `make
pictures`).*

![Routed tile](doc/images/gemm_tile.png)

*The routed tile of release 2.0, 55.7 x 109.6 um: operands enter on the
south edge, results leave on the north edge.*

## Targets and results

The figures below come from one `make signoff` run on a clean checkout of
commit cbcfe79 (a fresh clone and an empty build folder, `make -j 6
signoff THREADS=8`): the whole
sign-off runs of the tile and of the cluster, which ended in SIGNOFF PASS at
both, and the project's own checks, which all passed, unless the source
column names the flow or another run. Figures that involve the operand
buffer and store macros rest on the project's typical-only models and are
estimates. Release 1.4's figures (commit 1b279f4) are given in parentheses.

| Target | Limit | Tile | Cluster | Source | State |
|---|---|---|---|---|---|
| Setup slack, func and shift, SS | at least +10 ps | +24.3 ps (+24.2) | +19.8 ps (+4.3) | sign-off slack | met |
| Hold slack, func and shift, FF | at least +5 ps | +7.5 ps (+7.9) | +12.8 ps (+3.5) | sign-off slack | met |
| Flat timing across both levels, both modes | at least +5 ps setup at SS and hold at FF | - | setup +8.2 ps (+1.9), hold +8.1 ps (+3.8) | own flat-timing | met |
| Tile power, peak workload, TT | at most release 1.4's 22.87 mW | 22.79 mW (22.87) | - | sign-off power | met |
| Die area | tile 6,840 um2, cluster 135,400 um2 | 6,108.9 um2 (6,802.4) | 124,214.4 um2 (135,037.6) | sign-off goals | met |
| Utilization, routed | tile 67.5 to 69.0%, top 62.78 to 65.00% | 68.49% (61.49%) | 64.20% (62.95%) | own layout figures | met |
| Channels between tiles | at most 12 um, empty | - | 11.664 um, no cells | own layout figures | met |
| Spare cells | every register of the register file, sequencer and both ports within 50 um of a group | 4 groups, 44 cells | 40 groups, 440 cells; worst 31.3 um (result port) | own spares-check | met |
| SLVT share of cells | at most 28% | 15.3% (19.9%) | 5.6% (9.25%) | own layout figures | met |
| Static IR at peak, per rail | tile 0.5%, top 1.9% | VDD 0.263%, VSS 0.270% (0.265%, 0.240%) | VDD 1.472%, VSS 1.547% (1.471%, 1.657%) | sign-off ir | met |
| The top's sign-off IR, the project's bar | 1.70% per rail | - | VDD 1.472%, VSS 1.547% (1.471%, 1.657%) | own ir-margin | met |
| IR at 1.25 times peak, each tile placement, memories at 3 and 5 mW | 3% per rail | - | worst 1.335% (tile 4, VSS; 1.272%); the top at peak VDD 0.952%, VSS 1.045% (0.906%, 0.943%) | own ir-placements | met |
| IR at every bump origin on 12.5 um steps, memories as the sign-off counts them | top 2.4% at peak, each tile placement 3% at 1.25 times peak | - | worst top 1.892% (VDD, origin 50.0, 37.5) and 1.842% (VSS, origin 0.0, 37.5), worst placement 2.142% (tile 7, VSS); 0 of 32 origins over a limit (release 1.4: 2.040%, 2.024%, 2.254%) | own ir-origin-sweep | met |
| The same sweep, memories at 3 and 5 mW | as above | - | worst top 1.066% (VDD, origin 50.0, 37.5) and 1.266% (VSS, origin 87.5, 37.5), worst placement 1.466% (tile 7, VSS); 0 of 32 origins over a limit (release 1.2: 1.226%, 1.266%, 1.903%; not completed on release 1.4) | own ir-origin-sweep (`IR_SWEEP_COUNT=specification`, run after the clean run on a build with its layouts and records) | met |
| Four-state run of the cluster bench's control test | seeds 1 to 16 pass | - | 16 of 16 | own four-state-control | met |
| Tile latency | at most 10 cycles | 8 | - | tile bench | met |
| k256_mac_pct | at least 95 | - | 100 | cluster bench | met |
| Peak workload, tiles busy | 100% | - | 100% | cluster bench | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage | met |
| Mutants caught, control | 70% | 20 of 20 | 19 of 20 | sign-off mutants | met, one survivor |
| Slew, capacitance, fanout | Liberty, SDC | met | met | sign-off electrical | met |
| Port skew | 34 ps | 12.3 ps (9.7) | 10.7 ps (15.4) | sign-off clocks | met |
| Clock tree at SS: sinks, mean insertion, spread | - | 4,602 sinks, 247.1 ps, 17.5 ps (4,594, 235.5 ps aimed by trim) | 11,935 sinks, 451.0 ps, 269.5 ps from the first to the last clock pin, tile and memory pins included (11,853, 482.9 ps, 310.8 ps) | own clock report | - |
| Clock tree slew at every pin, SS, TT, FF | 60 ps (project's own) | 53.7 ps (46.9) | 51.9 ps (54.9) | own clock report | met |
| Router violations, DRC deck | 0 | 0, pass | 0, pass | sign-off routing, drc | met |
| Hand-off views against the routed cluster | 5 ps or 3% | - | 64 of 64 figures | own view-check | met |
| Power, peak workload, TT | - | 22.79 mW | 420.2 mW (417.9 mW; buffers at their kit 8.1 mW) | sign-off power | estimate |
| Glitch power of the tile, not counted by sign-off | - | about 2.4 mW (2.7 mW) | - | own tile-glitch-estimate | estimate |

## Peak power of each tile

Each tile's power at the peak workload, at TT as sign-off counts power, is
listed below with the activity that gave it. The cluster bench's workload
run was simulated with every tile as the tile's routed netlist, and each
tile's activity was taken over the bench's steady window. Toggle rates are
mean toggles per bit and clock cycle at the tile's pins. The last row is
the tile bench's own workload run, whose activity the tile's sign-off
counts (22.79 mW there, with the command's own extraction and simulation).
The figures come from `make tile-power` at commit d7b80ad, on the tile
layout that the clean run repeats byte for byte (release 1.4: 23.40 to
23.42 mW a tile).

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

This is release 2.0, from commit cbcfe79 (the figures above). Release
1.4 stays released and is built from commit 1b279f4, whose README gives its
figures. Later
commits change documents, pictures, drop maps, the open items' text and
two ECO scripts that the build does not run; the layouts they build are the
same. Both levels are signed off: the whole sign-off run
ends in SIGNOFF PASS at the tile (27 checks passed) and at the cluster (30
passed), in both modes at SS, TT and FF, and `signoff run --release` gives SIGNOFF
PASS at both (the tile 28 checks passed, the cluster 31, each with its own
output folder, on a build whose layouts are the clean run's byte for byte).
The lock check is
not applicable in a clone outside the project's own checkout, and passes in
it. Every project check of `make signoff` passes, the view check of the
hand-off views among them. CI's test command passed on a fresh clone of
commit 5dd44b3 with an empty home (`.ci/run`, 1,191 s).

Release 2.0 lays out both levels anew from the RTL of record. The tile's
outline is derived from its routed cells at 68% (992 sites by 398 rows,
from 3,912 um2 of cells and taps of a first layout at 1,000 sites), and the
cluster's from the tile's abstract with the top's cells at 64%
(specification, section 8.5). The cluster is laid out again around the new
tile, from its RTL, with the tile built to its own sign-off budgets of 250
ps a side (section 8.7), and both levels carry spare cell groups for later
metal-only changes (section 8.6). The tile keeps release 1.4's power and
function; release 1.4's power recovery step, which gained 0.00 mW, is
removed. The RTL of record folds register map revision 1 and the recovered
tile into `rtl/`, and makes one functional change, for a failing test:
presetn is now also synchronized into clk, so that the four-state run of
the locked cluster bench's control test passes at every seed 1 to 16
(specification, section 4.8). The benches are the locked ones.

Items that stay open, each with its figure and cause:

- The placed cluster misses setup by 3.4 ps with ideal clocks on a port
  path of the result port, and the reroute stage leaves one router
  violation, which the last repair clears; both are listed for the stage
  health check that CI runs (`signoff/pending`). A placement repair aimed
  10 ps past zero cleared the first, but slowed the detailed route from 3
  to 17 minutes and cost the final layout 5.6 ps of setup (flow figures),
  so it was taken back (run record of release 2.0).
- The spare cells are 0.67% of the top's 65,648 routed cells (1.66% of its
  26,503 synthesized cells), under the 1 to 2% asked of the routed top.
  More groups would change the layout; they are left for the next one.
- One mutant survives the sign-off's mutant check at the cluster, as
  described below.
- The flat check counts its port budgets from a tile register (the mean
  over both levels' registers, three quarters of them the tiles'), whose
  common clock path with the top's port registers is short; the top's port
  paths read 5 to 30 ps less there than in the cluster's sign-off. Its
  worst path, +8.2 ps, runs into a tile.
- The presetn synchronizer makes an APB reset drop a request that the
  bridge starts in the first pclk cycles after presetn falls, and a presetn
  pulse shorter than the minimum can end an access with the previous
  response (specification, sections 6.4 and 6.5). The locked bench accepts
  either outcome and tests neither.
- A fill stall at the edge at which the fill port opens after a reset may
  be left out of FILL_STALLS where the reset synchronizers resolve an edge
  apart (interface, section 5.2), and the counters' fourth 8-bit segment
  and their wrap at 2^32 are reached by no bench run; the benches are
  locked in this release.
- Counted with an estimate of glitch power, which the sign-off leaves out,
  the tile draws about 2.4 mW more (make tile-glitch-estimate).
- Bump origins off the 12.5 um steps were not analysed.
- The sign-off's DRC deck ran on a sample of each level's windows, as it
  does by default (the cluster 260 of 1,296, the tile 36 of 66); the rest
  was not checked by the deck. Its sample of the first cluster layout held
  one V0.M1.AUX.3 marker, whose nets the last repair now routes again
  (`flow/cluster/drc_places.txt`), as the tile's final stage does for two
  places of its own.

One mutant survives at the cluster: tile 0's reset copy stuck at 1. With
the specification's 16-cycle minimum core reset, a tile that misses its
reset empties its pipeline by itself within 13 edges, so nothing differs
at the cluster's ports, and the sign-off testbench may not look inside the
design. The project's four-state reset check watches every tile's reset pin
and catches it (its fault run holds that register), which the sign-off
mutant score doesn't count. The tile's 20 control mutants are all caught.

The outlines are 55.728 x 109.620 um for the tile and 538.704 x 230.580 um
for the cluster (core 530.064 x 221.940 um). The cluster's LEF, pins and
tile placements are new, so a chip that placed release 1.4 places release
2.0 again (integration notes, section 2.3).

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
fail.

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | the tile from RTL to GDS, its views and its clock report |
| `make cluster` | the cluster from RTL to GDS with the tile as a hardened block (the last repair in `repair.odb`, the top-metal grid and extraction in the final stage), and its clock report |
| `make signoff` | the whole sign-off runs of the tile and of the cluster, then every own check and the routed netlists' equivalence |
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
no key; the tile's and the cluster's final DEFs of release 2.0 were the
same byte for byte at 4 and at 8 threads (tile e73c6409, cluster 2d25597e
before its last DRC place was listed), and the clean run used 8.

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
  groups of each level and their places (generated by `make spare-table`)
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure and cause
